# SDC exception reasons

import argparse
import itertools
import os
import re
import sys
import textwrap

EXCEPTIONS = {
    "set_false_path",
    "set_multicycle_path",
    "set_max_delay",
    "set_min_delay",
    "set_case_analysis",
    "set_clock_groups",
    "set_disable_timing",
    "set_logic_zero",
    "set_logic_one",
    "set_logic_dc",
}
VALUE_OPTIONS = {
    "-from", "-to", "-through",
    "-rise_from", "-fall_from", "-rise_to", "-fall_to", "-rise_through", "-fall_through",
    "-group", "-name", "-comment",
}
FLAGS = {
    "-setup", "-hold", "-rise", "-fall", "-start", "-end", "-ignore_clock_latency",
    "-reset_path", "-asynchronous", "-logically_exclusive", "-physically_exclusive",
    "-allow_paths",
}
OBJECT_COMMANDS = {
    "get_ports": "port",
    "get_clocks": "clock",
    "get_pins": "pin",
    "get_cells": "cell",
    "get_nets": "net",
}
CASE_VALUES = {"0": "0", "zero": "0", "1": "1", "one": "1", "rise": "rise", "rising": "rise",
               "fall": "fall", "falling": "fall"}
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")

failures = []


def report(message):
    print(f"annotate_sdc: {message}", flush=True)


def fail(message):
    failures.append(message)
    report(f"FAIL {message}")


# Split a Tcl command into words, keeping braces and brackets whole
def split_words(text):
    words = []
    position = 0
    while position < len(text):
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        start = position
        if text[position] == "{":
            depth = 0
            while position < len(text):
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            if depth != 0:
                raise ValueError(f"unbalanced braces in {text!r}")
            words.append(text[start + 1:position])
            position += 1
            continue
        if text[position] == '"':
            end = text.find('"', position + 1)
            if end < 0:
                raise ValueError(f"unbalanced quotes in {text!r}")
            words.append(text[position + 1:end])
            position = end + 1
            continue
        depth = 0
        while position < len(text):
            character = text[position]
            if character == "\\":
                position += 2
                continue
            if character == "[":
                depth += 1
            elif character == "]":
                depth -= 1
            elif character.isspace() and depth == 0:
                break
            position += 1
        if depth != 0:
            raise ValueError(f"unbalanced brackets in {text!r}")
        words.append(text[start:position])
    return words


# Turn an object argument into (kind, name or pattern) pairs
def objects(word):
    word = word.strip()
    if word.startswith("[") and word.endswith("]"):
        inner = split_words(word[1:-1])
        if not inner:
            return [("unresolved", word)]
        command, arguments = inner[0], inner[1:]
        if command == "list":
            found = []
            for argument in arguments:
                found.extend(objects(argument))
            return found
        if command in OBJECT_COMMANDS:
            patterns = []
            skip = False
            for argument in arguments:
                if skip:
                    skip = False
                    continue
                if argument in ("-filter", "-of_objects"):
                    return [("unresolved", word)]
                if argument in ("-hierarchical", "-quiet", "-nocase"):
                    continue
                if argument == "-regexp":
                    return [("unresolved", word)]
                patterns.extend(argument.split())
            return [(OBJECT_COMMANDS[command], pattern) for pattern in patterns]
        if command in ("all_inputs", "all_outputs", "all_clocks", "all_registers"):
            return [("unresolved", word)]
        return [("unresolved", word)]
    if "$" in word or "[" in word:
        return [("unresolved", word)]
    return [("any", name) for name in word.split()]


# Reduce an exception command to its options and its object lists
def normalize(words):
    command = words[0]
    flags = set()
    points = {}
    positional = []
    index = 1
    while index < len(words):
        word = words[index]
        if word in VALUE_OPTIONS:
            if index + 1 >= len(words):
                raise ValueError(f"{word} has no value")
            key = word
            if word in ("-through", "-rise_through", "-fall_through", "-group"):
                key = f"{word}#{sum(1 for name in points if name.startswith(word + '#'))}"
            if word in ("-name", "-comment"):
                index += 2
                continue
            points[key] = objects(words[index + 1])
            index += 2
            continue
        if word in FLAGS:
            flags.add(word)
            index += 1
            continue
        if word.startswith("-") and not NUMBER.match(word):
            raise ValueError(f"unknown option {word}")
        positional.append(word)
        index += 1
    value = None
    if command == "set_case_analysis":
        if len(positional) != 2:
            raise ValueError("set_case_analysis needs a value and objects")
        value = CASE_VALUES.get(positional[0].lower(), positional[0])
        points["objects"] = objects(positional[1])
    elif command in ("set_logic_zero", "set_logic_one", "set_logic_dc", "set_disable_timing"):
        if len(positional) != 1:
            raise ValueError(f"{command} needs one object list")
        points["objects"] = objects(positional[0])
    elif command in ("set_max_delay", "set_min_delay", "set_multicycle_path"):
        if len(positional) != 1 or not NUMBER.match(positional[0]):
            raise ValueError(f"{command} needs one number")
        value = float(positional[0])
    elif positional:
        raise ValueError(f"unexpected arguments {positional}")
    return {"command": command, "flags": frozenset(flags), "value": value, "points": points}


def glob_match(pattern, name):
    expression = "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
    return re.fullmatch(expression, name) is not None


def covers(source_objects, target):
    kind, name = target
    for source_kind, pattern in source_objects:
        if source_kind == "unresolved":
            continue
        if source_kind in (kind, "any") and glob_match(pattern, name):
            return True
    return False


# Join continued lines and keep the line number of each command
def logical_lines(path):
    with open(path) as handle:
        raw = handle.read().split("\n")
    lines = []
    index = 0
    while index < len(raw):
        number = index + 1
        text = raw[index]
        while text.endswith("\\") and index + 1 < len(raw):
            index += 1
            text = text[:-1] + " " + raw[index].strip()
        lines.append((number, text))
        index += 1
    return lines


def is_label(line, block_length):
    return block_length > 1 and "." not in line and len(line.split()) <= 6


# Read a period that the constraints take from the environment or default
# The form is the one constraints/at_speed.sdc uses for CORE_PERIOD and
# PAT_PERIOD, so that the 150 MHz grade's bounds read as numbers here too.
ENVIRONMENT_SETTING = re.compile(
    r'^\[expr \{\[info exists ::env\((\w+)\)\] && \$::env\(\1\) ne "" \? \$::env\(\1\) : ([0-9.]+)\}\]$')
variables = {}


def setting_value(word):
    if NUMBER.match(word):
        return word
    match = ENVIRONMENT_SETTING.match(word)
    if match:
        return os.environ.get(match.group(1)) or match.group(2)
    return None


# Read the mode's SDC and every file it sources, with each exception's reason
def read_source(path, found, seen):
    real = os.path.realpath(path)
    if real in seen:
        return
    seen.add(real)
    report(f"reading {path}")
    paragraph_label = None
    run = []
    last_run = []
    for number, text in logical_lines(path):
        stripped = text.strip()
        if not stripped:
            paragraph_label = None
            run = []
            last_run = []
            continue
        if stripped.startswith("#"):
            run.append(stripped.lstrip("#").strip())
            continue
        if run:
            last_run = run
            if paragraph_label is None:
                paragraph_label = run[0] if is_label(run[0], 2) else ""
            run = []
        words = split_words(stripped)
        if words[0] == "set" and len(words) == 3:
            value = setting_value(words[2])
            if value is not None:
                variables[words[1]] = value
                report(f"{words[1]} = {value}")
            continue
        words = [variables.get(word[1:], word) if word.startswith("$") else word for word in words]
        if words[0] == "source":
            match = re.match(r"^\[file join \[file dirname \[info script\]\] (\S+)\]$", words[-1])
            if match:
                read_source(os.path.join(os.path.dirname(path), match.group(1)), found, seen)
            elif "[" not in words[-1] and "$" not in words[-1]:
                read_source(words[-1], found, seen)
            else:
                fail(f"{path}:{number} sources a file that this script cannot follow")
            continue
        if words[0] not in EXCEPTIONS:
            continue
        label = paragraph_label or ""
        reason_lines = list(last_run)
        if reason_lines and is_label(reason_lines[0], len(reason_lines)):
            label = reason_lines[0]
            reason_lines = reason_lines[1:]
        reason = " ".join(reason_lines).strip()
        if not reason.endswith("."):
            reason = ""
        try:
            shape = normalize(words)
        except ValueError as error:
            fail(f"{path}:{number} cannot be read ({error})")
            continue
        found.append({"file": path, "line": number, "text": stripped, "label": label,
                      "reason": reason, "shape": shape})


# Read the exceptions of the SDC that write_sdc wrote
def read_written(path):
    written = []
    for number, text in logical_lines(path):
        stripped = text.strip()
        if not stripped or stripped.startswith("#"):
            continue
        words = split_words(stripped)
        if words[0] not in EXCEPTIONS:
            continue
        text = re.sub(r"\s+", " ", stripped)
        try:
            shape = normalize(words)
        except ValueError as error:
            fail(f"written line {number} cannot be read ({error})")
            continue
        written.append({"line": number, "text": text, "shape": shape})
    return written


# Find the source exceptions that together cover one written exception
def reasons_of(exception, sources):
    shape = exception["shape"]
    keys = sorted(shape["points"])
    candidates = [
        source for source in sources
        if source["shape"]["command"] == shape["command"]
        and source["shape"]["flags"] == shape["flags"]
        and source["shape"]["value"] == shape["value"]
        and sorted(source["shape"]["points"]) == keys
    ]
    covering = []
    uncovered = []
    for combination in itertools.product(*(shape["points"][key] for key in keys)):
        match = None
        for source in candidates:
            if all(covers(source["shape"]["points"][key], target) for key, target in zip(keys, combination)):
                match = source
                break
        if match is None:
            uncovered.append(combination)
        elif match not in covering:
            covering.append(match)
    return covering, uncovered


# Find the parts of a constraint exception that no written exception carries
def missing_parts(source, written):
    shape = source["shape"]
    keys = sorted(shape["points"])
    candidates = [
        exception for exception in written
        if exception["shape"]["command"] == shape["command"]
        and exception["shape"]["flags"] == shape["flags"]
        and exception["shape"]["value"] == shape["value"]
        and sorted(exception["shape"]["points"]) == keys
    ]
    missing = []
    for combination in itertools.product(*(shape["points"][key] for key in keys)):
        found = False
        for exception in candidates:
            if all(any(covers([pattern], target) for target in exception["shape"]["points"][key])
                   for key, pattern in zip(keys, combination)):
                found = True
                break
        if not found:
            missing.append(combination)
    return missing


def main():
    parser = argparse.ArgumentParser(description="Add the exception reasons to a written SDC")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--constraints", required=True, help="the mode's SDC that was read")
    parser.add_argument("--written", required=True, help="the SDC that write_sdc wrote")
    parser.add_argument("--run", required=True, help="name of the run whose database was read")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    for path in (arguments.constraints, arguments.written):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    if failures:
        return 1

    # Collect the exceptions on both sides
    sources = []
    read_source(arguments.constraints, sources, set())
    written = read_written(arguments.written)
    report(f"{len(sources)} exceptions in the constraints, {len(written)} in the written SDC")
    for source in sources:
        if not source["reason"]:
            fail(f"{source['file']}:{source['line']} has no written reason: {source['text']}")

    # Give each written exception the reasons of the constraints that cover it
    groups = {}
    for exception in written:
        covering, uncovered = reasons_of(exception, sources)
        for combination in uncovered:
            fail(f"written line {exception['line']} has no exception in the constraints for "
                 f"{', '.join(name for _, name in combination)}: {exception['text']}")
        for source in covering:
            if not source["reason"]:
                fail(f"written line {exception['line']} comes from {source['file']}:{source['line']}, "
                     f"which has no written reason")
            key = (source["file"], source["label"], source["reason"])
            groups.setdefault(key, {"lines": [], "written": []})
            groups[key]["lines"].append(source["line"])
            if exception["text"] not in groups[key]["written"]:
                groups[key]["written"].append(exception["text"])
    for source in sources:
        for combination in missing_parts(source, written):
            fail(f"{source['file']}:{source['line']} is missing from the written SDC for "
                 f"{', '.join(name for _, name in combination)}: {source['text']}")
    if failures:
        report(f"{len(failures)} failures, {arguments.output} not written")
        return 1

    # Write the header and the written SDC
    header = [
        f"# Lough-PMX constraints, mode {arguments.mode}",
        "#",
    ]
    intro = (
        f"OpenROAD's write_sdc wrote this file from the final database of run {arguments.run} "
        f"after reading {arguments.constraints}, with propagated clocks. make handoff "
        f"generates it with flow/handoff.tcl and scripts/annotate_sdc.py."
    )
    header += ["# " + line for line in textwrap.wrap(intro, 76)]
    header += ["#", "# Timing exceptions and their reasons"]
    if not groups:
        header += ["#", "# This mode has no timing exceptions."]
    for (path, label, reason), group in sorted(groups.items(), key=lambda item: (item[0][0], min(item[1]["lines"]))):
        lines = sorted(set(group["lines"]))
        where = f"{path}, line{'s' if len(lines) > 1 else ''} {', '.join(str(line) for line in lines)}"
        header += ["#", f"# {label} ({where})" if label else f"# {where}"]
        header += ["#   " + line for line in textwrap.wrap(reason, 74)]
        header += [f"#   {text}" for text in group["written"]]
    header += ["#", ""]
    with open(arguments.written) as handle:
        body = handle.read()
    partial = arguments.output + ".partial"
    with open(partial, "w") as handle:
        handle.write("\n".join(header))
        handle.write(body)
    os.replace(partial, arguments.output)
    report(f"wrote {arguments.output}: {len(written)} exceptions with {len(groups)} reasons")
    return 0


if __name__ == "__main__":
    sys.exit(main())
