#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_design.py
# Design description of a patched source copy
# ----------------------------------------------------------------------------

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Point a copied design.json at its own files.")
    parser.add_argument("--design", required=True, help="design.json inside the copy")
    parser.add_argument("--root", required=True, help="the copy's folder, relative to the project root")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        prefix = args.root.rstrip("/") + "/"

        # Sources, bench and model move to the copy; the specification and
        # the flow settings stay those of the checkout.
        design["files"] = [prefix + path for path in design["files"]]
        design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]
        design["model"] = prefix + design["model"]
        for path in design["files"] + design["bench"]["files"] + [design["model"]]:
            if not os.path.isfile(path):
                raise ValueError(f"{path} is missing from the copy")
    except (OSError, KeyError, ValueError) as error:
        print(f"eco_design: {error}")
        return 1

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
