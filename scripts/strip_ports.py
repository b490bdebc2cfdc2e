#!/usr/bin/env python3
# ============================================================================
# strip_ports.py : turn output ports of a netlist module into wires
# ============================================================================

import argparse
import re
import sys


def strip(text, module, ports):
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(module), text, re.S)
    if header is None:
        sys.exit(f"strip_ports: no module {module}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"strip_ports: {module} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Declarations inside this module only
    end = text.index("endmodule", header.start())
    body = text[header.start():end]
    for port in ports:
        body, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"wire\g<1>%s;" % port, body)
        if count != 1:
            sys.exit(f"strip_ports: {port} is not declared once as an output")
    return text[:header.start()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("ports", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.output, "w") as handle:
        handle.write(strip(text, args.module, args.ports))


if __name__ == "__main__":
    main()
