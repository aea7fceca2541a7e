"""Usage: remove_port.py NETLIST PORT OUT"""

import re
import sys


def main(source, port, target):
    with open(source) as netlist:
        text = netlist.read()
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    header, found = re.subn(rf",\s*{re.escape(port)}\b", "", header, count=1)
    body, declared = re.subn(rf"^(\s*)output(\s*(\[[^]]*\])?\s*{re.escape(port)}\s*;)", r"\1wire\2", body,
                             count=1, flags=re.M)
    if not found or not declared:
        raise RuntimeError(f"{source} has no output {port}")
    with open(target, "w") as out:
        out.write(header + body)
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    try:
        status = main(*sys.argv[1:])
    except Exception as error:
        print(f"remove_port: could not run: {error}")
        status = 2
    sys.exit(status)
