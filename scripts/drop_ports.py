#!/usr/bin/env python3
# ==============================================================================
# drop_ports.py: turn output ports of a netlist into wires
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path


def drop_ports(text, top, names):
    start = re.search(rf"^\s*module\s+\\?{re.escape(top)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"drop_ports: module {top} not found")
    end = text.index("endmodule", start.end())
    header_end = text.index(";", start.end())
    header = text[start.end():header_end]
    body = text[header_end:end]

    # Port list
    ports = [port.strip() for port in header.rstrip().rstrip(")").split(",")]
    kept = [port for port in ports if port not in names]
    if len(kept) == len(ports):
        sys.exit(f"drop_ports: none of {' '.join(names)} is a port of {top}")
    header = "\n    " + ",\n    ".join(kept) + ")"

    # Declarations
    for name in names:
        pattern = rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(name)}\s*;"
        body, count = re.subn(pattern, rf"\1wire\2{name};", body, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no single output declaration of {name}")

    return text[:start.end()] + header + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    text = args.netlist.read_text()
    args.out.write_text(drop_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
