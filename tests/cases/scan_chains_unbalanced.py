# Moves the last fifth of chain 1 to the end of chain 2, in the list alone.
import sys

chains = {}
for line in sys.stdin:
    chain, name = line.split()
    chains.setdefault(chain, []).append(name)
moved = len(chains["1"]) // 5
chains["2"] += chains["1"][-moved:]
chains["1"] = chains["1"][:-moved]
for chain, names in chains.items():
    for name in names:
        print(chain, name)
