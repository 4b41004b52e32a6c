# Rules of the copy check cases, in the form of scripts/check_copies.py
GROUPS = [
    [("tree.rst", bit) for bit in range(2)],
]

FANOUTS = [
    ("tree.release_n", 3),
]
