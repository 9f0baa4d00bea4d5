# Stitches a spare flop in at the head of chain 1, in the DEF's nets and in the chain list.
import re
import sys

CHAIN = "1"


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def stitch(text, chains):
    first = next(name for chain, name in chains if chain == CHAIN)
    spare = re.search(r"^\s*- (spare_\d\d_flop0) ", text, re.M)[1]
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    entries = text[start:end].split(";\n")
    old_pin = new_pin = None
    for index, entry in enumerate(entries):
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split(" + ")[0]):
            if plain(instance) == first and pin == "SCD":
                old_pin = f"( {instance} SCD )"
                entries[index] = entry.replace(old_pin, f"( {spare} SCD )", 1)
            elif instance == spare and pin == "SCD":
                entries[index] = entry.replace(f" ( {spare} SCD )", "", 1)
                new_pin = index
    if old_pin is None or new_pin is None:
        sys.exit(f"{first}/SCD or {spare}/SCD is on no net")
    entries[-1] += f"\n    - spare_in_chain ( {spare} Q ) {old_pin} + USE SIGNAL ;"
    body = re.sub(r"^\nNETS (\d+) ;", lambda found: f"\nNETS {int(found[1]) + 1} ;", ";\n".join(entries), count=1)
    text = text[:start] + body + text[end:]
    placed = [f"{chain} {name}" for chain, name in chains]
    placed.insert(placed.index(f"{CHAIN} {first}"), f"{CHAIN} {spare}")
    return text, placed


def main():
    def_in, chains_in, def_out, chains_out = sys.argv[1:5]
    text = open(def_in).read()
    chains = [tuple(line.split()) for line in open(chains_in) if line.strip()]
    text, placed = stitch(text, chains)
    open(def_out, "w").write(text)
    open(chains_out, "w").write("\n".join(placed) + "\n")


main()
