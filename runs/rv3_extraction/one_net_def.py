"""A DEF of one net of a routed DEF and the cells on its pins, its routes as given or from a file.

Experiment of runs/rv3_extraction.rst: extract.tcl reads such a DEF in a second, so that the
order and the form of the net's paths can be tried one by one.

Usage: python3 one_net_def.py ROUTED.def NET OUT.def [ROUTES]
ROUTES holds the net's routes in DEF form, one path a line, without '+ ROUTED' or 'NEW'.
"""

import re
import sys


def main():
    source, net, target = sys.argv[1:4]
    lines = open(source).read().split("\n")
    # Header up to the die area
    header = []
    for line in lines:
        header.append(line)
        if line.startswith("DIEAREA"):
            break
    start = next(i for i, line in enumerate(lines) if line.startswith("    - " + net + " "))
    end = start
    while not lines[end].rstrip().endswith(";"):
        end += 1
    if len(sys.argv) > 4:
        routes = [line.strip() for line in open(sys.argv[4]) if line.strip()]
        statements = ["      + ROUTED " + routes[0]] + ["      NEW " + route for route in routes[1:]]
        net_text = lines[start] + "\n" + "\n".join(statements) + " ;"
    else:
        net_text = "\n".join(lines[start:end + 1])
    cells = re.findall(r"\( (\S+) \S+ \)", lines[start])
    components = []
    for cell in cells:
        components.append(next(line for line in lines if line.startswith("    - " + cell + " ")))
    with open(target, "w") as out:
        out.write("\n".join(header) + "\n")
        out.write("COMPONENTS %d ;\n%s\nEND COMPONENTS\n" % (len(components), "\n".join(components)))
        out.write("NETS 1 ;\n%s\nEND NETS\nEND DESIGN\n" % net_text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
