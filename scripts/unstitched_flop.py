#!/usr/bin/env python3
"""Layout with an unstitched flip-flop"""

import argparse
import re
import sys


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(
        description="Copy a DEF with one more scan flip-flop, a twin of another on the same clock net, "
                    "joined to nothing else, as a bad input for the chain checks.")
    parser.add_argument("def_file")
    parser.add_argument("name", help="name of the new flip-flop")
    parser.add_argument("--like", required=True, help="flip-flop whose cell, place and clock net the new one takes")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    like = def_name(args.like)

    # Add the twin to the components
    component = re.search(rf"^([ \t]*)- {re.escape(like)} (\S+) (\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) \S+) ;$",
                          text, re.M)
    count = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
    end = text.find("\nEND COMPONENTS")
    if not component or not count or end < 0:
        print(f"unstitched_flop: {args.like} is not a placed component of {args.def_file}")
        return 1
    indent, master, place = component.groups()
    line = f"\n{indent}- {def_name(args.name)} {master} {place} ;"
    text = text[:end] + line + text[end:]
    text = text[:count.start()] + f"COMPONENTS {int(count.group(1)) + 1} ;" + text[count.end():]

    # Hang it on the clock net of its twin
    pin = f"( {like} CLK )"
    if text.count(pin) != 1:
        print(f"unstitched_flop: the clock pin of {args.like} is on {text.count(pin)} nets")
        return 1
    text = text.replace(pin, f"{pin} ( {def_name(args.name)} CLK )")

    with open(args.output, "w") as file:
        file.write(text)
    print(f"unstitched_flop: {args.output} holds {args.name}, a {master} beside {args.like} on its clock net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
