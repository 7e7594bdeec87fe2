#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: remove_ports.py NETLIST PORT[,PORT..] OUTPUT")
    ports = sys.argv[2].split(",")
    text = open(sys.argv[1]).read()
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        name = re.escape(port)
        header, found = re.subn(r"\s*\b" + name + r"\s*,", "", header)
        if not found:
            header, found = re.subn(r",\s*\b" + name + r"\b(?=\s*$)", "", header)
        if not found:
            sys.exit(f"port {port} is not in the module header")
        body = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?" + name + r"\s*;\s*\n", "", body, count=1, flags=re.M)
        body = re.sub(r"^\s*assign\s+" + name + r"(\[\d+\])?\s*=.*;\s*\n", "", body, flags=re.M)
        if re.search(r"\b" + name + r"\b", body):
            sys.exit(f"port {port} is still used in the netlist")
    with open(sys.argv[3], "w") as output:
        output.write(header + body)


if __name__ == "__main__":
    main()
