# Unit of each unnamed cell, from its loads

import collections


def give_units_by_loads(insts, unit):
    """Give every cell without a unit the unit that most of its loads have, until nothing changes; return the rounds."""
    for round_number in range(40):
        changed = 0
        for inst in insts:
            name = inst.getName()
            if unit[name]:
                continue
            votes = collections.Counter()
            for iterm in inst.getITerms():
                if not iterm.isOutputSignal() or iterm.getNet() is None:
                    continue
                for load in iterm.getNet().getITerms():
                    other = unit.get(load.getInst().getName())
                    if load.isInputSignal() and other:
                        votes[other] += 1
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    return round_number + 1
