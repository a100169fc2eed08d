"""Units for cells that carry none in their name, from the cells they are wired to."""

from collections import Counter, defaultdict


def vote_units(units, nets, wide_net, votes=bool, rounds=30):
    """Give each cell whose unit is None the unit most common among its net neighbours.

    units maps a cell to its unit or None and is updated in place. nets is a
    list of member lists; nets with more than wide_net members are not read.
    Only neighbours whose unit passes votes take part. Rounds repeat while a
    cell changes. Returns the cells still without a unit.
    """
    neighbours = defaultdict(list)
    for members in nets:
        if 1 < len(members) <= wide_net:
            for name in members:
                neighbours[name].append(members)
    open_names = [name for name, unit in units.items() if unit is None]
    for _ in range(rounds):
        changed = {}
        for name in open_names:
            counts = Counter(units.get(other) for members in neighbours[name] for other in members
                             if other != name and votes(units.get(other)))
            if counts:
                changed[name] = counts.most_common(1)[0][0]
        if not changed:
            break
        units.update(changed)
        open_names = [name for name in open_names if name not in changed]
    return open_names
