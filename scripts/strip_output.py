#!/usr/bin/env python3
"""Turn one output port of a netlist's top module into an internal wire.

Used on a copy of a routed netlist before equivalence, where the scan chain
outputs exist in the netlist but are left out of the comparison.
"""

import re
import sys


def main():
    if len(sys.argv) != 5:
        print("usage: strip_output.py NETLIST MODULE PORT OUT")
        return 2
    netlist, module, port, out = sys.argv[1:]
    text = open(netlist).read()
    start = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        print(f"strip_output: no module {module} in {netlist}")
        return 1
    end = text.index("endmodule", start.start())
    body = text[start.start():end]

    header_end = body.index(");") + 2
    header = body[:header_end]
    names = [name.strip() for name in header[header.index("(") + 1:-2].split(",")]
    if port not in names:
        print(f"strip_output: {module} has no port {port}")
        return 1
    names.remove(port)
    header = body[:body.index("(") + 1] + ",\n    ".join(names) + ");"

    declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", re.M)
    rest, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", body[header_end:])
    if count != 1:
        print(f"strip_output: found {count} declarations of output {port}")
        return 1

    open(out, "w").write(text[:start.start()] + header + rest + text[end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
