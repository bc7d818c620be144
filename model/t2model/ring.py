# Register ring in the ring_clk domain
from t2model.logic import logic_and, merge, merge_lists

CHAIN_BITS = 141
STATUS_LOW = 132


class RingChain:
    """Shift chain, update request and status synchronizers."""

    def __init__(self):
        self.chain = [None] * CHAIN_BITS
        self.reset_sync = [None, None]
        self.update_previous = None
        self.armed = None
        self.request = None
        self.status_first = [None] * 9
        self.status_sync = [None] * 9

    def ring_so(self):
        return self.chain[CHAIN_BITS - 1]

    def reset(self):
        """Asynchronous ring_rst_n: control flops only, never the chain data."""
        self.reset_sync = [0, 0]
        self.reset_control()

    def reset_control(self):
        """The control flops that ring_rst_n resets; the status synchronizers have no reset."""
        self.update_previous = 1
        self.armed = 0
        self.request = 0

    def rising_edge(self, ring_si, ring_upd, ring_rst_n, status):
        """One ring_clk rising edge; status is the core's nine bits, the status flags 0..7 then configured.

        The status flags are the flags that the core's last load moved out of its sticky flags.
        """
        released = self.reset_sync[1]

        # step the reset synchronizer
        if ring_rst_n:
            self.reset_sync = [1, self.reset_sync[0]]

        # work out both reset outcomes and keep what they agree on
        outcomes = []
        for held in ([1] if released == 0 else [0] if released == 1 else [0, 1]):
            outcomes.append(self.next_state(ring_si, ring_upd, status, held))
        chain, control = outcomes[0]
        for other_chain, other_control in outcomes[1:]:
            chain = merge_lists(chain, other_chain)
            control = [merge_lists(a, b) if isinstance(a, list) else merge(a, b)
                       for a, b in zip(control, other_control)]
        self.chain = chain
        self.update_previous, self.armed, self.request, self.status_first, self.status_sync = control

    def next_state(self, ring_si, ring_upd, status, in_reset):
        """Chain and control flops after the edge, with the control flops held in reset or not."""
        if in_reset:
            update_previous, armed, request = 1, 0, 0
        else:
            update_previous, armed, request = self.update_previous, self.armed, self.request
        status_first, status_sync = self.status_first, self.status_sync

        # shift, update or hold
        chain = list(self.chain)
        next_armed = armed
        next_request = request
        if ring_upd == 0:
            chain = [ring_si] + chain[:CHAIN_BITS - 1]
            next_armed = 1
            next_request = 0
        else:
            fire = None
            if update_previous == 1 or armed == 0:
                fire = 0
            elif update_previous == 0 and armed == 1:
                fire = 1
            loaded = list(chain)
            loaded[STATUS_LOW:] = status_sync
            if fire == 1:
                chain = loaded
                next_request = 1
            elif fire == 0:
                next_request = logic_and(request, armed)
            else:
                chain = merge_lists(chain, loaded)
                next_request = None

        # step the status synchronizers, which sample in reset too
        if in_reset:
            return chain, [1, 0, 0, list(status), list(status_first)]
        return chain, [ring_upd, next_armed, next_request, list(status), list(status_first)]
