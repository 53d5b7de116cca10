"""Copy of a flat netlist from write_verilog with the named outputs made internal wires, for eqcheck.

Usage: drop_output_ports.py NETLIST COPY PORT...
"""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_output_ports.py NETLIST COPY PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()

    # Module header: the port list up to the first ");"
    header = re.match(r"\s*module\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]

    for port in ports:
        if port not in names:
            sys.exit(f"{source}: no port {port} in the module header")
        names.remove(port)
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(names) + text[end:]

    # Each declaration becomes a wire of the same width
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        found = declaration.findall(text)
        if len(found) != 1:
            sys.exit(f"{source}: {len(found)} output declarations of {port}, one expected")
        text = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
