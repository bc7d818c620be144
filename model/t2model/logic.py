# Three-valued logic


def merge(a, b):
    """One value where both outcomes agree, else unknown (None, shown as X by a four-state simulator)."""
    return a if a == b else None


def merge_lists(a, b):
    return [merge(x, y) for x, y in zip(a, b)]


def logic_and(a, b):
    if a == 0 or b == 0:
        return 0
    if a is None or b is None:
        return None
    return 1


def logic_not(a):
    return None if a is None else 1 - a
