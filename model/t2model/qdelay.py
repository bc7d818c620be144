# Return-stream protocol and Q-delay rebuild
from t2model.pairbuffer import FLAG_RETURN

CHANNELS = 12


class ChannelState:
    def __init__(self):
        self.open = 0
        self.first_symbol = 0
        self.previous_i = None
        self.previous_gain = None
        self.first_q = None
        self.first_gain = None


class ReturnStream:
    """Per-channel block state of dm_qdelay: one beat per cycle from the input registers."""

    def __init__(self):
        self.channels = [ChannelState() for channel in range(CHANNELS)]
        self.previous_cell = None

    def reset(self):
        """Reset the control flops; the saved cell values have no reset."""
        for state in self.channels:
            state.open = 0
            state.first_symbol = 0
        self.previous_cell = None

    def process(self, beat):
        """Returns (events, symbol) for one cycle; symbol is None or a dict."""
        previous = self.previous_cell
        self.previous_cell = None
        if beat is None:
            return set(), None
        if beat["valid"]:
            self.previous_cell = beat["chan"]

        # reject a channel tag without a channel
        events = set()
        channel = beat["chan"]
        if channel >= CHANNELS:
            return {FLAG_RETURN}, None
        state = self.channels[channel]

        # treat a cell with an end beat as the cell alone
        if beat["valid"] and beat["eob"]:
            events.add(FLAG_RETURN)

        # open a block on its first cell
        if beat["valid"] and beat["first"]:
            if state.open:
                events.add(FLAG_RETURN)
            state.open = 1
            state.first_symbol = 1
            state.previous_i = beat["i"]
            state.previous_gain = beat["gain"]
            state.first_q = beat["q"]
            state.first_gain = beat["gain"]
            return events, None

        # rebuild a symbol from the previous I and this Q
        if beat["valid"]:
            if not state.open:
                events.add(FLAG_RETURN)
                return events, None
            symbol = {"chan": channel, "y_i": state.previous_i, "g_i": state.previous_gain,
                      "y_q": beat["q"], "g_q": beat["gain"], "first": state.first_symbol, "last": 0}
            state.first_symbol = 0
            state.previous_i = beat["i"]
            state.previous_gain = beat["gain"]
            return events, symbol

        # close the block with the first cell's Q
        if not state.open:
            events.add(FLAG_RETURN)
            return events, None
        symbol = {"chan": channel, "y_i": state.previous_i, "g_i": state.previous_gain,
                  "y_q": state.first_q, "g_q": state.first_gain, "first": state.first_symbol, "last": 1}
        state.open = 0
        if previous != channel:
            events.add(FLAG_RETURN)
        return events, symbol
