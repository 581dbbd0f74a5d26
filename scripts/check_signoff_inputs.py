#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_signoff_inputs.py  Every build file that a sign-off run reads
#                          is made before that run
# ---------------------------------------------------------------
"""For each make target whose recipe runs the sign-off command on a whole
configuration (no --only, or --only with parasitics) or early on a given
netlist or DEF (--early), read the
configuration with the recipe's -D settings, its design file and its
limits, and collect every path under build/ that they name. Each one must
be among the target's prerequisites, followed through the whole rule
graph of `make -p`. A path under a folder that a FOLDER.done target makes
counts as made by that target.

    check_signoff_inputs.py [MAKE ARGUMENTS...]

Prints one PASS or FAIL line a run and a summary line; exits 0 only when
every run's inputs are made. A run, file or section that cannot be read
fails the check.
"""

import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

BUILD = "build/"
LAYOUT_ITEMS = {"parasitics"}


def make_database(arguments):
    """Rules and recipes of `make -p` on the Makefile here."""
    run = subprocess.run(["make", "-p", "-q", "-n", *arguments, "all"], capture_output=True, text=True)
    text = run.stdout
    if "\n# Files\n" not in text:
        sys.exit(f"FAIL  make database  no '# Files' section (exit {run.returncode}): {run.stderr.strip()[:400]}")
    files = text.split("\n# Files\n", 1)[1]
    end = files.find("\n# files hash-table stats")
    if end < 0:
        sys.exit("FAIL  make database  the '# Files' section has no end")
    rules = {}
    recipes = {}
    target = None
    for line in files[:end].split("\n"):
        if line.startswith("\t"):
            if target is not None:
                recipes.setdefault(target, []).append(line[1:])
            continue
        if not line or line.startswith("#"):
            if not line:
                target = None
            continue
        match = re.match(r"^([^:=\s][^:=]*?)::?(?!=)\s*(.*)$", line)
        if not match:
            target = None
            continue
        target = match.group(1).strip()
        prerequisites = match.group(2).replace("|", " ").split()
        rules.setdefault(target, []).extend(prerequisites)
    if not rules:
        sys.exit("FAIL  make database  no rule was read")
    return rules, recipes


def closure(rules, target):
    seen = set()
    stack = [target]
    while stack:
        name = stack.pop()
        for prerequisite in rules.get(name, []):
            if prerequisite not in seen:
                seen.add(prerequisite)
                stack.append(prerequisite)
    return seen


def signoff_runs(recipes):
    """(target, configuration, settings) of each recipe line that runs a
    whole sign-off or its extraction"""
    runs = []
    for target, lines in recipes.items():
        for line in lines:
            if "signoff run" not in line and "$(SIGNOFF_RUN)" not in line:
                continue
            words = shlex.split(line.replace("$(SIGNOFF_RUN)", "signoff run").split("||")[0].split(">")[0])
            configurations = [word for word in words if word.endswith(".toml")]
            if len(configurations) != 1:
                sys.exit(f"FAIL  {target}  cannot read the configuration of: {line.strip()}")
            early = "--early" in words
            if "--only" in words:
                items = set(words[words.index("--only") + 1].split(","))
                if not items & LAYOUT_ITEMS:
                    continue
            settings = {}
            for index, word in enumerate(words):
                if word == "-D":
                    name, _, value = words[index + 1].partition("=")
                    settings[name] = value
            runs.append((target, configurations[0], settings, early))
    return runs


def strings(value):
    if isinstance(value, str):
        yield value
    elif isinstance(value, dict):
        for item in value.values():
            yield from strings(item)
    elif isinstance(value, list):
        for item in value:
            yield from strings(item)


def expand(text, variables):
    for _ in range(4):
        text = re.sub(r"\$\{?([A-Za-z_][A-Za-z0-9_]*)\}?", lambda m: variables.get(m.group(1), m.group(0)), text)
    return text


def configuration_inputs(path, settings, early):
    """Paths under build/ that a configuration, its design file and its
    limits name. An early run takes the file given to --early, its first
    prerequisite, in place of the layout (files.def and files.gds)."""
    if not os.path.isfile(path):
        sys.exit(f"FAIL  {path}  the configuration is missing")
    with open(path, "rb") as handle:
        configuration = tomllib.load(handle)
    variables = dict(configuration.get("vars", {}))
    variables.update(settings)
    read = {key: value for key, value in configuration.items() if key != "vars"}
    if early:
        read["files"] = {key: value for key, value in read.get("files", {}).items() if key not in ("def", "gds")}
    texts = list(strings(read))
    for key in ("include", "design"):
        name = configuration.get(key)
        if name is None:
            continue
        if not os.path.isfile(name):
            sys.exit(f"FAIL  {path}  its {key} file {name} is missing")
        if name.endswith(".toml"):
            with open(name, "rb") as handle:
                texts += list(strings(tomllib.load(handle)))
        else:
            with open(name) as handle:
                texts += list(strings(json.load(handle)))
    inputs = set()
    for text in texts:
        text = expand(text, variables)
        if "$" in text and BUILD in text:
            sys.exit(f"FAIL  {path}  unexpanded name in {text}")
        if text.startswith(BUILD):
            inputs.add(text)
    return inputs


def made(path, prerequisites):
    if path in prerequisites:
        return True
    for name in prerequisites:
        if name.endswith(".done"):
            folder = name[: -len(".done")] + "/"
            if path.startswith(folder):
                return True
    return False


def main():
    rules, recipes = make_database(sys.argv[1:])
    runs = signoff_runs(recipes)
    if not runs:
        sys.exit("FAIL  sign-off inputs  no recipe runs the sign-off command")
    failed = 0
    for target, configuration, settings, early in sorted(runs):
        prerequisites = closure(rules, target)
        inputs = configuration_inputs(configuration, settings, early)
        if not inputs:
            print(f"FAIL  {target}  {configuration} names no build file")
            failed += 1
            continue
        missing = sorted(path for path in inputs if not made(path, prerequisites))
        label = configuration + "".join(f" -D {k}={v}" for k, v in sorted(settings.items())) + (" --early" if early else "")
        if missing:
            failed += 1
            print(f"FAIL  {target}  {label}: not made first: {' '.join(missing)}")
        else:
            print(f"PASS  {target}  {label}: {len(inputs)} build files made first")
    print(f"check_signoff_inputs: {failed} of {len(runs)} sign-off runs read files that make does not build first")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
