"""Turn output ports of a flat netlist into inner wires, reading stdin and writing stdout."""

import re
import sys


def strip(text, names):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("no module header found")
    ports = [port.strip() for port in header[1].split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"not a port of the module: {' '.join(missing)}")
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for name in names:
        text, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^]]*\]\s*)?){re.escape(name)}\s*;",
                              rf"\1wire\2{name};", text, count=1, flags=re.M)
        if not count:
            sys.exit(f"no output declaration of {name}")
    return text


sys.stdout.write(strip(sys.stdin.read(), sys.argv[1:]))
