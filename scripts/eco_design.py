"""Revision B design description

Usage: eco_design.py DESIGN OUT SOURCES RUN [RUN ...]

Writes a copy of DESIGN whose sources are those of the patched copy in SOURCES, whose bench is built in
revision B mode, and whose runs are the RUNs (test=NAME,KEY=VALUE).

Sign-off's bench may not reach inside the design, so the accumulator monitor, which binds to the write
pins of every accumulator macro, is left out here, and the bench is built with GVE_NO_ACCUM_MONITOR, under
which it expects no masked write and says in its log that it checks none. The masks show at no port, so
only the project's own revision B bench runs (eco/rules.mk), which keep the monitor, check them.
"""

import json
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    design_file, out_file, sources, runs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]

    # Point the sources at the patched copy
    def moved(path):
        return f"{sources}/{path}" if path.split("/")[0] in ("rtl", "tb", "model") else path

    with open(design_file) as stream:
        design = json.load(stream)
    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    files = [moved(path) for path in bench["files"]]

    # Build the bench in revision B mode
    bench["files"] = files
    bench["defines"] = ["GVE_REV_B", "GVE_NO_ACCUM_MONITOR"]
    bench["plusargs"] = [" ".join(f"+{word}" for word in run.split(",")) for run in runs]

    with open(out_file, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"eco_design: wrote {out_file}, {len(runs)} runs")


if __name__ == "__main__":
    main()
