"""Copy a SPEF without the nets that an ECO changed, so that those keep the
estimates made before it is read."""
import argparse
import re


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = {plain(line.strip()) for line in open(args.changed) if line.strip()}
    names = {}
    dropped = 0
    kept = 0
    skipping = False
    in_map = False
    with open(args.spef) as spef, open(args.out, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not re.match(r"^\*\d+\s", line):
                in_map = False
            if in_map:
                match = re.match(r"^(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = plain(match.group(2))
            if line.startswith("*D_NET"):
                key = line.split()[1]
                skipping = names.get(key, plain(key)) in changed
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    print(f"parasitics: {kept} nets kept, {dropped} changed nets left to estimates")


if __name__ == "__main__":
    main()
