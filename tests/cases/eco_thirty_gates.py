import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy a base netlist with a patch of free spare inverters strung into one chain.")
    parser.add_argument("--netlist", required=True, help="netlist of the base layout")
    parser.add_argument("--change", required=True, help="the change whose nets the chain takes")
    parser.add_argument("--gates", type=int, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # A free spare inverter has its input on its group's tie net and no output.
    free = list(re.finditer(r"^ sky130_fd_sc_hd__inv_1 (spare_(\d+)_inv) \(\.A\(spare_\2_low\)\);$", text, re.M))
    if len(free) < args.gates:
        sys.exit(f"eco_thirty_gates: {len(free)} free spare inverters in {args.netlist}, {args.gates} wanted")

    # The first inverter stays on its tie net and each later one reads the one before it.
    pieces = []
    end = 0
    source_net = None
    for index, match in enumerate(free[:args.gates]):
        name, group = match.group(1), match.group(2)
        output_net = f"{args.change}_chain{index}"
        input_net = source_net or f"spare_{group}_low"
        pieces.append(text[end:match.start()])
        pieces.append(f" sky130_fd_sc_hd__inv_1 {name} (.A({input_net}),\n    .Y({output_net}));")
        end = match.end()
        source_net = output_net
    pieces.append(text[end:])

    with open(args.output, "w") as target:
        target.write("".join(pieces))
    print(f"eco_thirty_gates: {args.gates} spare inverters chained as {args.change}, in {args.output}")


if __name__ == "__main__":
    main()
