#!/usr/bin/env python3
import argparse
import pathlib
import sys


def strip_groups(text, keyword):
    output = []
    position = 0
    removed = 0
    while True:
        start = text.find(keyword, position)
        if start < 0:
            output.append(text[position:])
            break
        brace = text.find("{", start)
        depth = 0
        end = brace
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        line_start = text.rfind("\n", 0, start) + 1
        output.append(text[position:line_start])
        position = text.find("\n", end) + 1
        removed += 1
    return "".join(output), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    args = parser.parse_args()

    text, removed = strip_groups(args.source.read_text(), "internal_power(")
    if removed == 0:
        sys.exit(f"{args.source}: no internal_power group found")
    if text.count("{") != text.count("}"):
        sys.exit(f"{args.source}: braces unbalanced after removal")
    args.target.write_text(text)
    print(f"{args.target}: {removed} internal_power groups removed")


if __name__ == "__main__":
    main()
