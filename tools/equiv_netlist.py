"""Copy a layout netlist for the equivalence job, with the scan outputs made inner wires."""

import re
import sys


def main():
    source, target, port = sys.argv[1:4]
    text = open(source).read()
    header_end = text.index(");")
    header = re.sub(r"\s*\b%s\b,?" % re.escape(port), "", text[:header_end])
    header = re.sub(r",(\s*)$", r"\1", header)
    body = re.sub(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", text[header_end:],
                  count=1, flags=re.M)
    if body == text[header_end:]:
        sys.exit("equiv: %s has no output %s" % (source, port))
    open(target, "w").write(header + body)


if __name__ == "__main__":
    main()
