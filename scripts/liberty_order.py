#!/usr/bin/env python3
"""Put the timing groups of each pin of a Liberty view in a fixed order, in place.

OpenSTA's write_timing_model writes the timing groups of a pin that is timed against both clocks in an order that
is not fixed: the same database and parasitics gave cfg_clk's groups first in one checkout and core_clk's first in
another. The groups mean the same in any order, but sign-off compares a rebuilt view with the committed one entry by
entry. This script sorts the timing groups of each pin by their related_pin, in the order given by --order (the
pins named there first, in that order, then any others by name; groups without a related_pin, a clock pin's
insertion delays, ahead of all), keeping the writer's order among the groups of one related_pin, and leaves every
other byte as it is.

It stops with an error, and leaves the file as it was, on text that it cannot parse: an unbalanced brace, a pin
group that does not close, or a timing group with more than one related_pin.
"""

import argparse
import re
import sys


class LibertyError(Exception):
    pass


def group_end(text, open_brace):
    """Index just past the brace that closes the one at open_brace; strings and comments are skipped."""
    depth = 0
    index = open_brace
    length = len(text)
    while index < length:
        char = text[index]
        if char == '"':
            close = text.find('"', index + 1)
            if close < 0:
                raise LibertyError(f"string opened at offset {index} does not close")
            index = close + 1
            continue
        if text.startswith("/*", index):
            close = text.find("*/", index + 2)
            if close < 0:
                raise LibertyError(f"comment opened at offset {index} does not close")
            index = close + 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
            if depth < 0:
                raise LibertyError(f"unbalanced closing brace at offset {index}")
        index += 1
    raise LibertyError(f"group opened at offset {open_brace} does not close")


GROUP = re.compile(r"(?m)^([ \t]*)(\w+)\s*\(([^)]*)\)\s*\{")
RELATED = re.compile(r'(?m)^\s*related_pin\s*:\s*"?([^";\s]+)"?\s*;')


def child_groups(text, start, end):
    """(name, argument, first, last) of each group directly inside text[start:end], with first at its line."""
    children = []
    index = start
    while True:
        match = GROUP.search(text, index, end)
        if not match:
            return children
        first = match.start()
        last = group_end(text, match.end() - 1)
        if last > end:
            raise LibertyError(f"group {match.group(2)} at offset {first} runs past its parent")
        # the group's own line ends with its closing brace; keep the newline with it
        if last < len(text) and text[last] == "\n":
            last += 1
        children.append((match.group(2), match.group(3).strip(), first, last))
        index = last


def order_pin(text, body_start, body_end, order):
    """The pin body with its timing groups sorted by related_pin, and how many groups moved."""
    children = child_groups(text, body_start, body_end)
    timing = [child for child in children if child[0] == "timing"]
    if len(timing) < 2:
        return text[body_start:body_end], 0
    keyed = []
    for position, (_, _, first, last) in enumerate(timing):
        block = text[first:last]
        # the related_pin of the timing group itself, not of a group inside it
        inner = child_groups(text, text.index("{", first) + 1, last)
        own = block
        for _, _, inner_first, inner_last in reversed(inner):
            own = own[: inner_first - first] + own[inner_last - first:]
        related = RELATED.findall(own)
        if len(related) > 1:
            raise LibertyError(f"timing group at offset {first} has {len(related)} related_pin attributes")
        # a clock pin's insertion delay groups have no related_pin and sort ahead of the others
        keyed.append((related[0] if related else "", position, block))
    def rank(item):
        related = item[0]
        if related == "":
            return (-1, "", item[1])
        if related in order:
            return (order.index(related), "", item[1])
        return (len(order), related, item[1])

    ordered = sorted(keyed, key=rank)
    moved = sum(1 for new, old in zip(ordered, keyed) if new[1] != old[1])
    # the timing groups keep their slots among the pin's other groups and attributes
    pieces = []
    cursor = body_start
    for slot, (_, _, first, last) in enumerate(timing):
        pieces.append(text[cursor:first])
        pieces.append(ordered[slot][2])
        cursor = last
    pieces.append(text[cursor:body_end])
    return "".join(pieces), moved


def order_library(text, order):
    # the library group must close, with nothing but white space after it
    first = text.find("{")
    if first < 0:
        raise LibertyError("no group found")
    if text[group_end(text, first):].strip():
        raise LibertyError("text follows the library group")
    pieces = []
    cursor = 0
    pins = 0
    moved = 0
    for match in re.finditer(r"(?m)^[ \t]*(pin|bus)\s*\(([^)]*)\)\s*\{", text):
        if match.start() < cursor:
            continue
        open_brace = match.end() - 1
        close = group_end(text, open_brace)
        body, count = order_pin(text, open_brace + 1, close - 1, order)
        pieces.append(text[cursor:open_brace + 1])
        pieces.append(body)
        cursor = close - 1
        pins += 1
        moved += count
    pieces.append(text[cursor:])
    if pins == 0:
        raise LibertyError("no pin group found")
    result = "".join(pieces)
    if sorted(result) != sorted(text):
        raise LibertyError("reordering changed the text's characters")
    return result, pins, moved


# --selftest: one view in order, and three that must be refused or reported
SELFTEST_IN_ORDER = """library (t) {
  cell (t) {
    pin (clock) {
      timing () {
        timing_type : min_clock_tree_path;
      }
    }
    pin (d) {
      timing () {
        related_pin : "b_clk";
        timing_type : setup_rising;
      }
      timing () {
        related_pin : "b_clk";
        timing_type : hold_rising;
      }
      timing () {
        related_pin : "a_clk";
        timing_type : setup_rising;
      }
    }
  }
}
"""


def selftest():
    """Each case must give the stated outcome; returns the number of cases that did not."""
    swapped = SELFTEST_IN_ORDER.replace('"b_clk"', '"x_clk"').replace('"a_clk"', '"b_clk"').replace(
        '"x_clk"', '"a_clk"')
    cases = [
        ("in order", SELFTEST_IN_ORDER, "b_clk,a_clk", "same"),
        ("groups of two clocks swapped", swapped, "b_clk,a_clk", "moved"),
        ("a library group that does not close", SELFTEST_IN_ORDER.rstrip()[:-4], "b_clk,a_clk", "error"),
        ("two related pins in one group", SELFTEST_IN_ORDER.replace(
            'timing_type : hold_rising;', 'related_pin : "a_clk";'), "b_clk,a_clk", "error"),
    ]
    misses = 0
    for name, text, order, expected in cases:
        try:
            result, _, _ = order_library(text, order.split(","))
            outcome = "same" if result == text else "moved"
        except LibertyError:
            outcome = "error"
        if outcome == "moved" and order_library(result, order.split(","))[0] != result:
            outcome = "not fixed"
        state = "PASS" if outcome == expected else "FAIL"
        misses += state == "FAIL"
        print(f"{state} {name}: {outcome}, expected {expected}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("liberty", nargs="*", help="Liberty files, rewritten in place")
    parser.add_argument("--selftest", action="store_true", help="run the script on its own good and bad views")
    parser.add_argument("--order", default="", metavar="PIN,PIN",
                        help="related pins whose timing groups come first, in this order, separated by commas")
    parser.add_argument("--check", action="store_true", help="only report whether each file is in order")
    arguments = parser.parse_args()
    if arguments.selftest:
        return 1 if selftest() else 0
    if not arguments.liberty:
        parser.error("no Liberty file given")
    status = 0
    for path in arguments.liberty:
        try:
            with open(path) as handle:
                text = handle.read()
            result, pins, moved = order_library(text, [pin for pin in arguments.order.split(",") if pin])
        except (OSError, LibertyError) as error:
            print(f"liberty_order: {path}: {error}", file=sys.stderr)
            status = 1
            continue
        if arguments.check:
            state = "in order" if result == text else f"{moved} timing groups out of order"
            print(f"liberty_order: {path}: {pins} pins, {state}")
            if result != text:
                status = 1
            continue
        if result != text:
            with open(path, "w") as handle:
                handle.write(result)
        print(f"liberty_order: {path}: {pins} pins, {moved} timing groups moved")
    return status


if __name__ == "__main__":
    sys.exit(main())
