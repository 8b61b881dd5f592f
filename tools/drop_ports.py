"""Turn output ports of a flat netlist's top into plain wires."""

import re
import sys


def drop_ports(text, names):
    for name in names:
        # Take the name out of the header's port list
        header = re.compile(r"(module\s+\S+\s*\()([^;]*)(\)\s*;)", re.S)
        match = header.search(text)
        if match is None:
            sys.exit("drop_ports: no module header found")
        ports = [port.strip() for port in match.group(2).split(",")]
        if name not in ports:
            sys.exit(f"drop_ports: {name} is not a port of the top")
        ports.remove(name)
        text = text[:match.start(2)] + ", ".join(ports) + text[match.end(2):]

        # Declare it as a wire of the same width
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2)}{name};", text)
        if count != 1:
            sys.exit(f"drop_ports: no single output declaration of {name}")
    return text


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_ports.py PORT[,PORT..] NETLIST OUTPUT")
    names = sys.argv[1].split(",")
    with open(sys.argv[2]) as source:
        text = source.read()
    text = drop_ports(text, names)
    with open(sys.argv[3], "w") as target:
        target.write(text)
    print(f"drop_ports: {', '.join(names)} taken off {sys.argv[2]}")


if __name__ == "__main__":
    main()
