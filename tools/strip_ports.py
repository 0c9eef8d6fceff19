#!/usr/bin/env python3
# ============================================================================
# strip_ports.py
# Turns output ports of a netlist's top into wires
# ============================================================================

import re
import sys


def strip(text, top, names):
    start = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\(", text)
    if not start:
        sys.exit(f"strip_ports: module {top} not found")
    close = text.index(");", start.end())
    end = text.index("endmodule", close)

    header = text[start.end():close]
    ports = [port.strip() for port in header.split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"strip_ports: {top} has no port {' '.join(missing)}")
    header = ",\n    ".join(port for port in ports if port not in names)

    body = text[close:end]
    for name in names:
        declaration = re.compile(r"\boutput\b(\s*(?:\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;)")
        body, count = declaration.subn(r"wire\1", body)
        if count != 1:
            sys.exit(f"strip_ports: no single output declaration of {name}")

    return text[:start.end()] + header + body + text[end:]


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: strip_ports.py TOP PORT... < NETLIST > NETLIST")
    sys.stdout.write(strip(sys.stdin.read(), sys.argv[1], sys.argv[2:]))
