"""Writes the released cells that a mask ECO removed into the [frozen] except
list of its sign-off configuration, between the two marker lines."""
import argparse
import json
import re
from pathlib import Path

BEGIN = "# BEGIN REMOVED CELLS (written by eco/mask/frozen_except.py)"
END = "# END REMOVED CELLS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration of a mask revision")
    parser.add_argument("removed", help="the ECO's list of removed released cells, one a line")
    args = parser.parse_args()

    names = sorted({line.strip() for line in Path(args.removed).read_text().splitlines() if line.strip()})
    if not names:
        raise SystemExit(f"{args.removed} names no cell")
    lines = [BEGIN, "except = ["]
    lines += [f"    {json.dumps(name)}," for name in names]
    lines += ["]", END]

    config = Path(args.config)
    text = config.read_text()
    block = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not block.search(text):
        raise SystemExit(f"{config} has no marker line {BEGIN!r}")
    config.write_text(block.sub(lambda _match: "\n".join(lines), text, count=1))
    print(f"{config}: {len(names)} removed cells excepted")


if __name__ == "__main__":
    main()
