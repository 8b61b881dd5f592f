#!/usr/bin/env python3
# Move a flip-flop's clock pin onto another net of a DEF

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("instance")
    parser.add_argument("net", help="net that takes the clock pin, such as a tie")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    pin = f"( {arguments.instance} CLK )"
    if text.count(pin) != 1:
        print(f"tie clock: {pin} found {text.count(pin)} times", file=sys.stderr)
        return 1
    text = text.replace(f" {pin}", "", 1)
    head = re.search(rf"^(\s*- {re.escape(arguments.net)}) ", text, re.M)
    if not head:
        print(f"tie clock: no net {arguments.net}", file=sys.stderr)
        return 1
    text = text[:head.end(1)] + f" {pin}" + text[head.end(1):]
    open(arguments.output, "w").write(text)
    print(f"tie clock: {arguments.instance}/CLK moved to {arguments.net} in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
