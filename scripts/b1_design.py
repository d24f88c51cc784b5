import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Write B1's design description from A0's.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--folder", default="build/b1", help="B1's build folder, which holds rtl/, model/ and cases/")
    parser.add_argument("--then", nargs=2, action="append", default=[], metavar=("RUN", "CASE"),
                        help="run CASE after RUN in the same bench run")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    folder = arguments.folder
    cases = os.path.join(folder, "cases")

    # patched copies
    design["files"] = [os.path.join(folder, path) for path in design["files"]]
    for path in design["files"]:
        if not os.path.isfile(path):
            sys.exit("missing B1 source %s" % path)
    design["model"] = os.path.join(folder, design["model"])

    # B1's cases
    bench = design["bench"]
    bench["data"] = [cases]
    chained = dict(arguments.then)
    plusargs = []
    for entry in bench["plusargs"]:
        run = entry.split()[0].split("=", 1)[1]
        if run in chained:
            if "+then=" in entry:
                sys.exit("run %s already takes a second case" % run)
            entry += " +then=" + chained.pop(run)
        plusargs.append(entry + " +cases=" + cases)
    if chained:
        sys.exit("no bench run %s" % " ".join(chained))
    bench["plusargs"] = plusargs

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
