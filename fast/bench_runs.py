#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path


def design(copy):
    return json.loads((Path(copy) / "design.json").read_text())


def sources(copy, bench=None):
    """The RTL, the SRAM models and the bench files, named from the project's root.

    A bench of the project's own takes the place of the copy's bench files and
    imports the copy's model.
    """
    description = design(copy)
    models = [str(Path(copy) / "tb" / "models" / f"{macro}.v") for macro in description.get("macros", [])]
    if bench:
        files = description["files"] + models + [description["model"]] + list(bench)
    else:
        files = description["files"] + models + description["bench"]["files"]
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        raise FileNotFoundError(f"{copy}: missing {' '.join(missing)}")
    return files


def runs(copy, select=None):
    """Each run's plusargs, or those that contain the text select."""
    entries = design(copy)["bench"]["plusargs"]
    if not entries:
        raise ValueError(f"{copy}: the design description lists no bench runs")
    if select:
        entries = [entry for entry in entries if select in entry.split()]
        if not entries:
            raise ValueError(f"{copy}: no bench run has {select}")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("what", choices=["files", "plusargs", "timescale"])
    parser.add_argument("copy")
    parser.add_argument("--select", help="one plusarg, for example +test=resets")
    parser.add_argument("--bench", action="append", help="a bench file of the project's own, in place of the copy's")
    args = parser.parse_args()
    try:
        if args.what == "files":
            print(" ".join(sources(args.copy, args.bench)))
        elif args.what == "plusargs":
            print("\n".join(runs(args.copy, args.select)))
        else:
            print(design(args.copy)["bench"]["timescale"])
    except (OSError, KeyError, ValueError) as error:
        print(f"bench_runs: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
