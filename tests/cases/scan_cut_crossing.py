import argparse
import re


def main():
    parser = argparse.ArgumentParser(description="Copy a top netlist with the scan inputs of one slice tied low, so "
                                     "that no chain crosses into that slice's shift group.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--slice", type=int, default=0)
    arguments = parser.parse_args()

    with open(arguments.netlist) as file:
        text = file.read()

    instance = re.search(r"store_slice\s+u_slice%d\s*\((.*?)\);" % arguments.slice, text, re.S)
    if not instance:
        raise SystemExit("no instance u_slice%d of store_slice" % arguments.slice)
    body = instance.group(1)
    cut, count = re.subn(r"\.scan_in\((.*?)\)(?=\s*[,)]|\s*$)", ".scan_in(16'b0)", body, count=1, flags=re.S)
    if count != 1:
        raise SystemExit("u_slice%d has no scan_in connection" % arguments.slice)

    with open(arguments.copy, "w") as file:
        file.write(text[:instance.start(1)] + cut + text[instance.end(1):])


if __name__ == "__main__":
    main()
