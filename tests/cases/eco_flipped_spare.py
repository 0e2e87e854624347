import argparse
import re
import sys

SWAP = {"sky130_fd_sc_hd__nand2_1": "sky130_fd_sc_hd__nor2_1", "sky130_fd_sc_hd__nor2_1": "sky130_fd_sc_hd__nand2_1"}


def main():
    parser = argparse.ArgumentParser(
        description="Copy a respin netlist with the spare of one patch gate turned from NAND2 to NOR2 or back.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--map", required=True, help="spare map of the ECO stage")
    parser.add_argument("--change", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--record", help="file that gets the name of the flipped spare")
    args = parser.parse_args()

    instance = None
    with open(args.map) as file:
        for line in file:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == args.change and fields[1] == args.gate:
                instance = fields[3]
    if instance is None:
        sys.exit(f"eco_flipped_spare: {args.change} has no gate {args.gate} in {args.map}")

    with open(args.netlist) as source:
        text = source.read()
    pattern = re.compile(r"^(\s*)(\S+)(\s+\\?" + re.escape(instance) + r"\s)", re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1 or found[0].group(2) not in SWAP:
        sys.exit(f"eco_flipped_spare: {instance} is not one NAND2 or NOR2 in {args.netlist}")
    match = found[0]
    cell = match.group(2)
    flipped = match.group(1) + SWAP[cell] + match.group(3)
    with open(args.output, "w") as output:
        output.write(text[:match.start()] + flipped + text[match.end():])
    if args.record:
        with open(args.record, "w") as record:
            record.write(instance + "\n")
    print(f"eco_flipped_spare: {args.change} gate {args.gate} on {instance}, {cell} -> {SWAP[cell]}, in {args.output}")


if __name__ == "__main__":
    main()
