#!/usr/bin/env python3
"""Mode conditions on a partition's timing view."""

import argparse
import pathlib
import re
import sys

GROUP_OPEN = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{\s*$")
GROUP_CLOSE = re.compile(r"^\s*\}\s*$")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")
CONDITION_PIN = re.compile(r"[A-Za-z_]\w*")
CHECK_TYPES = re.compile(r"^(setup|hold|recovery|removal|skew|non_seq_setup|non_seq_hold|nochange)_")


class ViewError(Exception):
    pass


def braces(text, number):
    """Net count of braces on a line, outside strings and comments."""
    count = 0
    quoted = False
    index = 0
    while index < len(text):
        character = text[index]
        if quoted:
            if character == "\\":
                index += 1
            elif character == '"':
                quoted = False
        elif text.startswith("/*", index):
            end = text.find("*/", index + 2)
            if end < 0:
                raise ViewError(f"line {number}: comment runs past the line")
            index = end + 1
        elif character == '"':
            quoted = True
        elif character == "{":
            count += 1
        elif character == "}":
            count -= 1
        index += 1
    if quoted:
        raise ViewError(f"line {number}: string runs past the line")
    return count


def condition(lines, pins, when):
    """Put the condition on every check of the named pins; return the new lines and the count per pin."""
    stack = []
    cells = []
    inputs = set()
    inserts = {}
    counts = dict.fromkeys(pins, 0)
    for number, line in enumerate(lines, 1):
        opened = GROUP_OPEN.match(line)
        if opened:
            stack.append({"kind": opened.group(1), "name": opened.group(2), "line": number, "attributes": {}})
            if opened.group(1) == "cell":
                cells.append(opened.group(2))
            continue
        if GROUP_CLOSE.match(line):
            if not stack:
                raise ViewError(f"line {number}: '}}' closes no group")
            group = stack.pop()
            attributes = group["attributes"]
            parent = stack[-1] if stack else None
            if group["kind"] == "pin" and attributes.get("direction") == "input":
                inputs.add(group["name"])
            if group["kind"] != "timing" or parent is None or parent["kind"] != "pin" or parent["name"] not in pins:
                continue
            if not CHECK_TYPES.match(attributes.get("timing_type", "")):
                continue
            if "when" in attributes:
                raise ViewError(f"line {group['line']}: a check of {parent['name']} already has a condition")
            opening = lines[group["line"] - 1]
            inserts[group["line"]] = opening[:len(opening) - len(opening.lstrip())] + "  "
            counts[parent["name"]] += 1
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and stack:
            stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip('"')
        elif braces(line, number):
            raise ViewError(f"line {number}: cannot read {line.strip()[:60]}")
    if stack:
        raise ViewError(f"group {stack[-1]['kind']} from line {stack[-1]['line']} has no end")
    if len(cells) != 1:
        raise ViewError(f"the view holds {len(cells)} cells, not one")

    # The condition may name only the cell's own inputs, and every listed pin must have a check
    unknown = sorted(set(CONDITION_PIN.findall(when)) - inputs)
    if unknown:
        raise ViewError(f"the condition names {', '.join(unknown)}, which {cells[0]} has as no input")
    missing = sorted(pin for pin, count in counts.items() if count == 0)
    if missing:
        raise ViewError(f"{len(missing)} listed pins have no check in the view, first {missing[0]}")

    # Add the condition at the head of each check
    result = []
    for number, line in enumerate(lines, 1):
        result.append(line)
        if number in inserts:
            result.append(f'{inserts[number]}when : "{when}";')
    return result, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", type=pathlib.Path, help="the timing model as written")
    parser.add_argument("--pins", type=pathlib.Path, required=True, help="the pins whose checks take the condition")
    parser.add_argument("--when", required=True, help="the condition, in Liberty's syntax")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="the view to write")
    args = parser.parse_args()

    try:
        # Read the pins and the model
        if not args.pins.is_file() or not args.model.is_file():
            raise ViewError(f"missing {args.pins if not args.pins.is_file() else args.model}")
        pins = [line.strip() for line in args.pins.read_text().splitlines() if line.strip()]
        if not pins:
            raise ViewError(f"{args.pins} lists no pin")
        lines = args.model.read_text().splitlines()
        print(f"condition_view: {args.model.name}, {len(lines)} lines, {len(pins)} pins from {args.pins.name}")

        # Condition the checks and write the view
        result, counts = condition(lines, set(pins), args.when)
        buses = {}
        for pin, count in counts.items():
            bus = re.sub(r"\[\d+\]$", "", pin)
            buses[bus] = buses.get(bus, 0) + count
        for bus, count in sorted(buses.items()):
            print(f"condition_view: {bus}: {count} checks when {args.when}")
        partial = args.out.with_name(args.out.name + ".partial")
        partial.write_text("\n".join(result) + "\n")
        partial.replace(args.out)
    except (ViewError, OSError) as error:
        print(f"condition_view: {error}")
        print("CONDITION VIEW FAIL")
        return 1
    print(f"condition_view: {sum(counts.values())} checks conditioned, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
