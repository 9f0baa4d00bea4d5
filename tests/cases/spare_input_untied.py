# Moves input A of a spare NAND gate of cluster 00 off its tie net, onto the net of its gate's SCE.
import re
import sys

CELL, PIN = "spare_00_nand0", "A"
NEW_NET_OF = ("spare_00_gate", "SCE")


def move(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    entries = text[start:end].split(";\n")
    pin = f" ( {CELL} {PIN} )"
    source = [index for index, entry in enumerate(entries) if pin in entry]
    target = [index for index, entry in enumerate(entries) if " ( {} {} )".format(*NEW_NET_OF) in entry]
    if len(source) != 1 or len(target) != 1:
        sys.exit(f"{CELL}/{PIN} or {NEW_NET_OF[0]}/{NEW_NET_OF[1]} is not on exactly one net")
    entries[source[0]] = entries[source[0]].replace(pin, "", 1)
    entries[target[0]] = re.sub(r"^(\s*- \S+)", lambda found: found[1] + pin, entries[target[0]], count=1, flags=re.M)
    return text[:start] + ";\n".join(entries) + text[end:]


sys.stdout.write(move(open(sys.argv[1]).read()))
