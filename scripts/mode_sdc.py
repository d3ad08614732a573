"""Sign-off mode constraints of one layout.

Usage: mode_sdc.py DATABASE_FOLDER OUTPUT_FOLDER LEVEL

Finds the sign-off configuration in signoff/ whose [files] odb is DATABASE_FOLDER/final.odb, and
writes OUTPUT_FOLDER/LEVEL_MODE.sdc for each of its [[mode]] entries: the mode's variables and SDC
files in order, with every file of the project that they source written in place.
"""

import os
import re
import sys
import tomllib

ROOT = os.getcwd()
SOURCE = re.compile(r"^\s*source\s+(.+?)\s*$")
BESIDE = re.compile(r"^\[file join \[file dirname \[info script\]\] ([\w.\-/]+)\]$")
PLAIN = re.compile(r"^[\w.\-/]+$")


def say(text):
    print(f"mode_sdc: {text}", flush=True)


def stop(text):
    sys.exit(f"mode_sdc: FAIL {text}")


def read_config(path):
    """The configuration and every file it includes, as one list of tables."""
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    tables = [config]
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        tables.extend(read_config(os.path.join(ROOT, include)))
    return tables


def expand(path, variables):
    for name, value in variables.items():
        path = path.replace(f"${name}", value)
    return os.path.normpath(path)


def find_config(database):
    """The one configuration whose layout is DATABASE/final.odb."""
    wanted = os.path.normpath(os.path.join(database, "final.odb"))
    found = []
    for name in sorted(os.listdir(os.path.join(ROOT, "signoff"))):
        if not name.endswith(".toml"):
            continue
        path = os.path.join("signoff", name)
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
        odb = config.get("files", {}).get("odb")
        if odb and expand(odb, config.get("vars", {})) == wanted:
            found.append(path)
    if len(found) != 1:
        stop(f"{len(found)} configurations in signoff/ sign off {wanted}, not one: {', '.join(found) or 'none'}")
    return found[0]


def inline(path, lines, seen):
    """Append the file's lines, with each sourced file of the project in place of its source line."""
    if path in seen:
        stop(f"{path} sources itself")
    with open(path) as stream:
        text = stream.read().splitlines()
    lines.append(f"# from {os.path.relpath(path, ROOT)}")
    for number, line in enumerate(text, 1):
        match = SOURCE.match(line)
        if not match:
            lines.append(line)
            continue
        argument = match.group(1)
        beside = BESIDE.match(argument)
        if beside:
            target = os.path.join(os.path.dirname(path), beside.group(1))
        elif PLAIN.match(argument):
            target = argument if os.path.isabs(argument) else os.path.join(ROOT, argument)
        else:
            stop(f"{os.path.relpath(path, ROOT)} line {number}: source {argument} not understood")
        target = os.path.normpath(target)
        if os.path.commonpath([target, ROOT]) != ROOT:
            lines.append(line)
            continue
        if not os.path.isfile(target):
            stop(f"{os.path.relpath(path, ROOT)} line {number}: {argument} is missing")
        inline(target, lines, seen | {path})
        lines.append(f"# end of {os.path.relpath(target, ROOT)}, back in {os.path.relpath(path, ROOT)}")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    database, output, level = sys.argv[1:]
    config_path = find_config(database)
    modes = [mode for table in read_config(config_path) for mode in table.get("mode", [])]
    if not modes:
        stop(f"{config_path} has no [[mode]]")
    say(f"{config_path} signs off {database}/final.odb in {len(modes)} modes")

    os.makedirs(output, exist_ok=True)
    for mode in modes:
        name = mode["name"]
        lines = [
            f"# {level} sign-off mode {name}",
            f"# Written by scripts/mode_sdc.py from {config_path}. Read it from the project's root, as sign-off does.",
            "",
            "# Time ports from the built tree",
            "set ::clock_tree_built 1",
        ]
        variables = mode.get("vars", {})
        if variables:
            lines += ["", "# Mode variables"]
            for variable, value in variables.items():
                lines += [f"set ::{variable} {{{value}}}", f"set ::env({variable}) {{{value}}}"]
        for sdc in mode.get("sdc", []):
            path = os.path.join(ROOT, sdc)
            if not os.path.isfile(path):
                stop(f"{config_path} mode {name}: {sdc} is missing")
            lines.append("")
            inline(os.path.normpath(path), lines, frozenset())
        lines += ["", "# Propagate every clock, as sign-off does after the SDC", "set_propagated_clock [all_clocks]", ""]

        target = os.path.join(output, f"{level}_{name}.sdc")
        with open(target + ".partial", "w") as stream:
            stream.write("\n".join(lines))
        os.replace(target + ".partial", target)
        say(f"wrote {target}, {len(lines)} lines")


if __name__ == "__main__":
    main()
