#!/usr/bin/env python3
"""Copy a flat netlist with one output port made an inner wire."""
import re
import sys


def main():
    source, target, port = sys.argv[1:4]
    text = open(source).read()
    header_end = text.index(");")
    header = text[:header_end]
    names = [name.strip() for name in header[header.index("(") + 1:].split(",")]
    if port not in names:
        sys.exit(f"strip_port: {port} is no port of {source}")
    names.remove(port)
    module = header[:header.index("(")]
    body = text[header_end:]
    body, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;",
                          rf"\1wire\2 {port};", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"strip_port: no output declaration of {port} in {source}")
    open(target, "w").write(module + "(" + ",\n    ".join(names) + body)


if __name__ == "__main__":
    main()
