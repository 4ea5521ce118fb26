#!/usr/bin/env python3
# ============================================================================
# slss_model.py
# Reference model of the sidelink synchronization detector
# ============================================================================

import argparse
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent
sys.path.insert(0, str(HERE))

import slss_tables  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Tektite-SLSS reference model")
    parser.add_argument("command", choices=("tables", "vectors", "figures"))
    args = parser.parse_args()

    if args.command == "tables":
        for path in slss_tables.write_tables(ROOT):
            print(f"wrote {path}")
    elif args.command == "vectors":
        import slss_vectors
        for path in slss_vectors.write_vectors(ROOT):
            print(f"wrote {path}")
    else:
        import slss_figures
        slss_figures.run(ROOT)


if __name__ == "__main__":
    main()
