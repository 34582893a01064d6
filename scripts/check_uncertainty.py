#!/usr/bin/env python3
"""Every clock uncertainty in the SDCs gives both setup and hold.

An uncertainty set on pins, ports or instances replaces the clock's own for
those objects, for setup and hold alike, so a line that gives -hold alone
leaves their setup checks with no uncertainty at all, and -setup alone their
hold checks. The same holds for an uncertainty between two clocks. This
check reads each set_clock_uncertainty command, groups the commands by what
they apply to (the objects, or the -from and -to clocks, with any edge
options) and fails on a group that has one check type and not the other.
It fails too on a file it cannot read, a file without set_clock_uncertainty
and a command it cannot parse.

    python3 scripts/check_uncertainty.py constraints/*.sdc
"""

import sys

FROM_OPTIONS = {"-from", "-rise_from", "-fall_from"}
TO_OPTIONS = {"-to", "-rise_to", "-fall_to"}
EDGE_OPTIONS = {"-rise", "-fall"}
CHECK_OPTIONS = {"-setup", "-hold"}


def fail(message):
    print(f"UNCERTAINTY FAIL: {message}")
    sys.exit(1)


def commands(text):
    """Yields (line number, command text), continuation lines joined."""
    pending = ""
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        pending += line
        stripped = pending.strip()
        pending = ""
        if stripped and not stripped.startswith("#"):
            yield start, stripped


def words(command):
    """Splits a Tcl command into words, keeping [...], {...} and "..." whole."""
    result = []
    word = ""
    depth = 0
    closers = []
    for character in command:
        if depth == 0 and character.isspace():
            if word:
                result.append(word)
                word = ""
            continue
        if character in "[{":
            closers.append("]" if character == "[" else "}")
            depth += 1
        elif depth and character == closers[-1]:
            closers.pop()
            depth -= 1
        elif character == '"' and depth == 0 and not word:
            closers.append('"')
            depth += 1
        elif character == '"' and closers and closers[-1] == '"':
            closers.pop()
            depth -= 1
        word += character
    if depth:
        return None
    if word:
        result.append(word)
    return result


def parse(path, number, arguments):
    """Returns (target, checks) for one set_clock_uncertainty command."""
    where = f"{path}:{number}"
    target = {"from": "", "to": "", "edge": ""}
    checks = set()
    positional = []
    index = 0
    while index < len(arguments):
        word = arguments[index]
        if word in CHECK_OPTIONS:
            checks.add(word[1:])
        elif word in EDGE_OPTIONS:
            target["edge"] += word
        elif word in FROM_OPTIONS or word in TO_OPTIONS:
            if index + 1 >= len(arguments):
                fail(f"{where}: {word} has no clock")
            key = "from" if word in FROM_OPTIONS else "to"
            target[key] = f"{word} {arguments[index + 1]}"
            index += 1
        elif word.startswith("-") and not word[1:].replace(".", "", 1).isdigit():
            fail(f"{where}: unknown option {word}")
        else:
            positional.append(word)
        index += 1
    between_clocks = bool(target["from"]) or bool(target["to"])
    if between_clocks and not (target["from"] and target["to"]):
        fail(f"{where}: a clock-to-clock uncertainty needs both a from and a to clock")
    if len(positional) != (1 if between_clocks else 2):
        fail(f"{where}: cannot tell the value from the objects in {' '.join(arguments)}")
    if not checks:
        checks = {"setup", "hold"}
    objects = "" if between_clocks else positional[1]
    key = " ".join(part for part in (target["edge"], target["from"], target["to"], objects) if part)
    return key, checks


def check_file(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path}: {error}")
    groups = {}
    count = 0
    for number, command in commands(text):
        if command.split()[0] != "set_clock_uncertainty":
            if "set_clock_uncertainty" in command:
                fail(f"{path}:{number}: set_clock_uncertainty inside another command")
            continue
        parts = words(command)
        if parts is None:
            fail(f"{path}:{number}: unbalanced brackets or quotes")
        key, checks = parse(path, number, parts[1:])
        groups.setdefault(key, [set(), []])
        groups[key][0] |= checks
        groups[key][1].append(number)
        count += 1
    if count == 0:
        fail(f"{path}: no set_clock_uncertainty")
    misses = []
    for key, (checks, numbers) in groups.items():
        if checks != {"setup", "hold"}:
            lines = ", ".join(str(number) for number in numbers)
            misses.append(f"{path}:{lines}: {key}: -{next(iter(checks))} alone; give both -setup and -hold")
    return count, misses


def main():
    paths = sys.argv[1:]
    if not paths:
        fail("no SDC named")
    misses = []
    count = 0
    for path in paths:
        file_count, file_misses = check_file(path)
        count += file_count
        misses += file_misses
    for miss in misses:
        print(f"UNCERTAINTY FAIL: {miss}")
    if misses:
        sys.exit(1)
    print(f"UNCERTAINTY PASS: {count} set_clock_uncertainty commands in {len(paths)} files, "
          "each target with both setup and hold")


if __name__ == "__main__":
    main()
