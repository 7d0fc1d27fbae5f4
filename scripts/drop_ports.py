#!/usr/bin/env python3
"""Output ports dropped from a flat netlist"""

import re
import sys


def drop_ports(text, ports):
    """Turn each named output port of the one module into a wire."""
    header = re.search(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", text, re.S)
    if not header or len(re.findall(r"\bmodule\b", text)) != 1:
        raise ValueError("expected one module with a port list")
    names = [name.strip() for name in header.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(2)] + kept + text[header.end(2):]
    for port in ports:
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;")
        text, count = declaration.subn(lambda found: "wire" + found.group(1) + port + ";", text)
        if count != 1:
            raise ValueError(f"port {port} is not declared once as an output")
    return text


def main():
    if len(sys.argv) < 4:
        print("usage: drop_ports.py NETLIST.v OUT.v PORT...", file=sys.stderr)
        return 2
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    print(f"drop_ports: {source} without {' '.join(ports)}")
    try:
        with open(source, encoding="utf-8") as handle:
            text = drop_ports(handle.read(), ports)
    except (OSError, ValueError) as error:
        print(f"drop_ports: FAIL, {error}")
        return 1
    with open(target, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"drop_ports: wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
