#!/usr/bin/env python3
"""Property check of the host interface's handshakes: builds the model of a property, runs pdr
and replays a counterexample. One property exits 0 when pdr proves it, 1 on a counterexample and
2 when pdr gives no answer or a step fails; a suite exits 0 only when every entry ends as
expected."""
import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys
import time

# PROPERTIES
# Number in tests/proofs/handshake_check.v and the bounds that the property reads.
PROPERTIES = {
    "P1": 0,
    "P1-full": 1,
    "P1-full-except": 2,
    "P2": 3,
    "P2-wait": 4,
    "P3": 5,
    "hold-access": 6,
    "hold-config": 7,
    "hold-read": 8,
    "config-stale": 9,
    "answer-own": 10,
    "P1-rule": 11,
    "P1-error": 12,
    "no-spurious-event": 13,
    "reach-performed": 20,
    "reach-reset-error": 21,
    "reach-event": 22,
    "reach-begun-reset": 23,
    "reach-begun": 24,
    "reach-fabric-reset": 25,
}

TRACE = ["clk", "hclk", "rst_n", "core_rst_n", "hresetn", "core_ready", "hsel", "htrans1", "haddr2",
         "hwrite", "hready", "hreadyout", "hresp", "core_take", "acc_req", "tag_held", "acc_request",
         "acc_addr0", "acc_done", "acc_error", "host_state1", "host_state0", "acc_request_sync",
         "acc_busy", "acc_orphan", "acc_answered", "acc_ack_okay", "acc_ack_error", "ack_sync_error",
         "ack_sync_okay", "event_toggle0", "event_sync0", "event_sync_late0", "event_seen0",
         "cfg_request_sync", "cfg_ack", "cfg_ack_sync", "cfg_dirty", "in_flight", "raised",
         "doomed_a", "doomed_b", "tag_error", "performed", "event0", "status0", "event_arm3",
         "event_pending", "cfg_load", "cfg_request", "cfg_req", "hresp_past", "excepted"]

# SUITES
# Each entry: property, label of the environment, parameters, expected outcome. The free
# environment leaves both resets free. fabric-quiet-4 releases the fabric reset only once the
# core has been out of reset for four clk edges, and core-resets-only also keeps the fabric reset
# to the first one. start-resets-only keeps both resets to the first one. e1 has one fabric reset, at the start and
# released with the core out of reset, and fixed clock periods in steps (8:13 is 78 MHz to
# 48 MHz). Reach entries must find their trace, which shows that the model gets there at all.
FREE = {}
QUIET = {"FABRIC_QUIET": "4"}
CORE_ONLY = {"FABRIC_RESETS": "0", "FABRIC_QUIET": "4"}
# P3 as the specification states it, with no event exempt, and at one edge less, where it must
# fail, which shows the bound to be the least. The earlier form exempted events in the settling
# after a reset and those merged with an arrived flip.
EVENT_BOUND = 33
EVENTS_RULE = {"EVENT_SETTLE": "0", "EVENT_QUIET": "0", "EVENT_BOUND": str(EVENT_BOUND)}
EVENTS_BELOW = dict(EVENTS_RULE, EVENT_BOUND=str(EVENT_BOUND - 1))
EVENTS = {"EVENT_SETTLE": "2", "EVENT_QUIET": "1"}
EVENTS_START = dict(EVENTS, FABRIC_RESETS="0", CORE_RESETS="0")
E1 = {"FABRIC_RESETS": "0", "FABRIC_AFTER_CORE": "1"}
SUITES = {
    "fixed": [
        ("P1", "", FREE, "proved"),
        ("P1-rule", "", FREE, "proved"),
        ("P1-error", "", FREE, "proved"),
        ("P1-full-except", "", FREE, "proved"),
        ("answer-own", "", FREE, "proved"),
        ("P1", "fabric-quiet-4", QUIET, "proved"),
        ("P1-full-except", "fabric-quiet-4", QUIET, "proved"),
        ("answer-own", "fabric-quiet-4", QUIET, "proved"),
        ("P1-full-except", "core-resets-only", CORE_ONLY, "proved"),
        ("answer-own", "core-resets-only", CORE_ONLY, "proved"),
        ("P2", "", {"ACCESS_BOUND": "64"}, "proved"),
        ("P3", "", EVENTS_RULE, "proved"),
        ("P3", f"bound-{EVENT_BOUND - 1}", EVENTS_BELOW, "counterexample"),
        ("hold-access", "", FREE, "proved"),
        ("hold-config", "", FREE, "proved"),
        ("hold-read", "", FREE, "proved"),
        ("config-stale", "", FREE, "proved"),
        ("no-spurious-event", "", FREE, "proved"),
        ("reach-performed", "", FREE, "counterexample"),
        ("reach-reset-error", "", FREE, "counterexample"),
        ("reach-event", "", FREE, "counterexample"),
        ("reach-begun-reset", "", FREE, "counterexample"),
        ("reach-fabric-reset", "", FREE, "counterexample"),
        ("reach-begun-reset", "fabric-quiet-4", QUIET, "counterexample"),
        ("reach-fabric-reset", "fabric-quiet-4", QUIET, "counterexample"),
        ("reach-begun-reset", "core-resets-only", CORE_ONLY, "counterexample"),
        ("reach-event", "start-resets-only", EVENTS_START, "counterexample"),
    ],
    "cases": [
        ("P1-rule", "", FREE, "counterexample"),
        ("P1", "", FREE, "counterexample"),
        ("P3", "", EVENTS, "counterexample"),
        ("P3", "start-resets-only", EVENTS_START, "counterexample"),
        ("config-stale", "", FREE, "counterexample"),
    ],
    "ratios": [
        ("P1-rule", "e1-periods-8-13", dict(E1, CLK_PERIOD="8", HCLK_PERIOD="13"), "proved"),
        ("P1-rule", "e1-periods-8-16", dict(E1, CLK_PERIOD="8", HCLK_PERIOD="16"), "proved"),
        ("P1-rule", "e1-periods-8-17", dict(E1, CLK_PERIOD="8", HCLK_PERIOD="17"), "counterexample"),
        ("config-stale", "periods-8-16", {"CLK_PERIOD": "8", "HCLK_PERIOD": "16"}, "proved"),
        ("config-stale", "periods-8-17", {"CLK_PERIOD": "8", "HCLK_PERIOD": "17"}, "counterexample"),
    ],
    # The fixed RTL with CORE_READY taken out of the arrivals' mask, which reports the toggles'
    # reset after a core reset as events.
    "unmasked": [
        ("no-spurious-event", "", FREE, "counterexample"),
    ],
    "inherent": [
        ("P1-full", "", FREE, "excepted"),
    ],
    # The derivative as released in 2.1, which lost events across core resets that come close
    # together, under P3 as stated and in its earlier form.
    "release-2.1": [
        ("P3", "", EVENTS_RULE, "counterexample"),
        ("P3", "earlier-form", EVENTS, "counterexample"),
    ],
}

HERE = pathlib.Path(__file__).resolve().parent.parent
MODEL = ["tests/proofs/sdd_sync_stub.sv", "tests/proofs/clock_gate_model.sv", "tests/proofs/sdd_ahb_probe.sv"]
BENCH = ["tests/proofs/sdd_sync_model.v", "tests/proofs/handshake_check.v"]


def build(args, folder):
    rtl = [args.rtl, "rtl/sdd_reset_sync.sv", "rtl/sdd_clock_gate.sv"]
    params = " ".join(f"-set {name} {value}" for name, value in args.param)
    script = [
        f"read_slang --ignore-assertions --top sdd_ahb_probe {' '.join(str(HERE / f) for f in rtl + MODEL)}",
        f"read_verilog -formal {' '.join(str(HERE / f) for f in BENCH)}",
        f"chparam -set PROPERTY {PROPERTIES[args.property]} {params} handshake_check",
        "hierarchy -check -top handshake_check",
        # Every register starts at 0 before any optimization, so that none held at its own value
        # is taken as undefined and folded away.
        "proc; flatten; setundef -init -zero; opt_clean; opt",
        "clk2fflogic; opt; techmap; opt -fast",
        "setundef -undriven -anyseq",
        "setundef -init -zero",
        "aigmap; opt_clean",
        "stat",
        f"write_aiger -zinit -map {folder}/model.aigmap {folder}/model.aig",
    ]
    (folder / "model.ys").write_text("\n".join(script) + "\n")
    run = subprocess.run(["yosys", "-q", "-l", str(folder / "yosys.log"), str(folder / "model.ys")],
                         stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return run.returncode == 0 and (folder / "model.aig").exists()


# AIG REPLAY
def read_aig(path):
    data = path.read_bytes()
    end = data.index(b"\n")
    _, maxvar, inputs, latches, outputs, ands = data[:end].split()[:6]
    inputs, latches, outputs, ands = int(inputs), int(latches), int(outputs), int(ands)
    position = end + 1
    lines = []
    for _ in range(latches + outputs):
        end = data.index(b"\n", position)
        lines.append(int(data[position:end].split()[0]))
        position = end + 1
    gates = []
    for index in range(ands):
        lhs = 2 * (inputs + latches + index + 1)
        deltas = []
        for _ in range(2):
            value, shift = 0, 0
            while True:
                byte = data[position]
                position += 1
                value |= (byte & 0x7F) << shift
                shift += 7
                if not byte & 0x80:
                    break
            deltas.append(value)
        rhs0 = lhs - deltas[0]
        gates.append((lhs, rhs0, rhs0 - deltas[1]))
    return inputs, latches, lines[:latches], lines[latches:], gates


def replay(aig, frames):
    inputs, latches, nexts, outs, gates = aig
    state = [0] * latches
    rows = []
    for frame in frames:
        value = [0] * (2 * (inputs + latches + len(gates) + 1) + 2)

        def lit(literal):
            return value[literal & ~1] ^ (literal & 1)

        for index in range(inputs):
            value[2 * (index + 1)] = frame.get(index, 0)
        for index in range(latches):
            value[2 * (inputs + index + 1)] = state[index]
        for lhs, rhs0, rhs1 in gates:
            value[lhs] = lit(rhs0) & lit(rhs1)
        rows.append([lit(o) for o in outs])
        state = [lit(n) for n in nexts]
    return rows


def read_cex(path):
    frames = {}
    for match in re.finditer(r"^pi(\d+)@(\d+)=([01])", path.read_text(), re.M):
        frames.setdefault(int(match.group(2)), {})[int(match.group(1))] = int(match.group(3))
    return [frames.get(index, {}) for index in range(max(frames) + 1)] if frames else []


def output_names(folder):
    names = {}
    for line in (folder / "model.aigmap").read_text().splitlines():
        kind, index, bit, name = line.split()[:4]
        if kind == "output":
            names[int(index)] = name if name == "bad" else TRACE[len(TRACE) - 1 - int(bit)]
    return [names[index] for index in range(len(names))]


def describe(folder, rows):
    names = output_names(folder)
    table = [dict(zip(names, row)) for row in rows]
    clk_edges, hclk_edges, runs, run = [], [], [], 0
    previous = {"clk": 0, "hclk": 0}
    for step, signals in enumerate(table):
        if signals["clk"] and not previous["clk"]:
            clk_edges.append(step)
            runs.append(run)
            run = 0
        if signals["hclk"] and not previous["hclk"]:
            hclk_edges.append(step)
            run += 1
        previous = signals
    with open(folder / "trace.txt", "w") as out:
        out.write("step clkE hclkE " + " ".join(TRACE[2:]) + "\n")
        last = {"clk": 0, "hclk": 0}
        for step, signals in enumerate(table):
            marks = ["C" if step in clk_edges else ".", "H" if step in hclk_edges else "."]
            out.write(f"{step:4d} {marks[0]} {marks[1]} " + " ".join(str(signals[name]) for name in TRACE[2:]) + "\n")
    ratio = len(hclk_edges) / len(clk_edges) if clk_edges else float("inf")
    return len(table), len(clk_edges), len(hclk_edges), ratio, runs[1:]


def run_one(args, lines=None):
    say = print if lines is None else lines.append
    folder = args.out
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("model.aig", "cex.txt", "pdr.log", "trace.txt"):
        (folder / stale).unlink(missing_ok=True)
    head = f"proof {args.property} {args.label}"
    if not build(args, folder):
        say(f"{head}: FAIL the model was not built, log {folder}/yosys.log")
        return 2

    # PROPERTY
    # The trace outputs are zeroed, so that pdr sees the property alone with every input kept.
    zeroed = "; ".join(f"zeropo -N {index}" for index, name in enumerate(output_names(folder)) if name != "bad")
    command = f"read_aiger {folder}/model.aig; {zeroed}; print_stats; pdr -T {args.seconds}; write_cex -n {folder}/cex.txt"
    start = time.time()
    try:
        run = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True, timeout=args.seconds + 120)
        log = run.stdout + run.stderr
    except subprocess.TimeoutExpired:
        log = "time-out\n"
    seconds = time.time() - start
    (folder / "pdr.log").write_text(log)

    if "Property proved" in log:
        say(f"{head}: PASS proved in {seconds:.0f} s, log {folder}/pdr.log")
        return 0
    frame = re.search(r"was asserted in frame (\d+)", log)
    if frame and (folder / "cex.txt").exists():
        aig = read_aig(folder / "model.aig")
        frames = read_cex(folder / "cex.txt")
        rows = replay(aig, frames)
        if not rows or rows[-1][output_names(folder).index("bad")] != 1:
            say(f"{head}: FAIL the counterexample does not replay, log {folder}/pdr.log")
            return 2
        steps, clk_edges, hclk_edges, ratio, runs = describe(folder, rows)
        excepted = rows[-1][output_names(folder).index("excepted")]
        say(f"{head}: FAIL counterexample of {steps} steps, {clk_edges} clk and {hclk_edges} hclk edges "
              f"(hclk/clk {ratio:.2f}, hclk edges between clk edges {runs}){' through the exception' if excepted else ''} "
              f"in {seconds:.0f} s, trace {folder}/trace.txt")
        return 3 if excepted else 1
    say(f"{head}: FAIL pdr gave no answer in {seconds:.0f} s, log {folder}/pdr.log")
    return 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="the host interface's RTL file")
    parser.add_argument("--property", choices=PROPERTIES, help="one property")
    parser.add_argument("--suite", choices=SUITES, help="a list of properties with their expected outcomes")
    parser.add_argument("--label", required=True, help="name of the RTL in the summary line")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seconds", type=int, default=1800)
    parser.add_argument("--param", nargs=2, action="append", default=[], metavar=("NAME", "VALUE"))
    parser.add_argument("--jobs", type=int, default=1, help="entries of a suite run side by side")
    args = parser.parse_args()
    if bool(args.property) == bool(args.suite):
        parser.error("give either --property or --suite")
    if args.property:
        code = run_one(args)
        return 1 if code == 3 else code

    # A suite passes only when every entry ends as expected. A counterexample through the
    # exception counts as such only where the entry expects it.
    # Entries run side by side print their lines in the suite's order.
    wanted = {"proved": (0,), "counterexample": (1, 3), "excepted": (3,)}
    misses = []
    root = args.out
    entries = []
    for prop, environment, params, expected in SUITES[args.suite]:
        entry = argparse.Namespace(**vars(args))
        entry.property = prop
        entry.label = f"{args.label} {environment}".strip()
        entry.out = root / (f"{prop}-{environment}" if environment else prop)
        entry.param = list(params.items()) + args.param
        entries.append((entry, expected))

    def run_quietly(entry):
        lines = []
        code = run_one(entry, lines)
        return code, lines

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(run_quietly, [entry for entry, _ in entries]))
    for (entry, expected), (code, lines) in zip(entries, results):
        for line in lines:
            print(line)
        if code not in wanted[expected]:
            misses.append(f"{entry.property} {entry.label} (expected {expected})")
    for miss in misses:
        print(f"MISS proof {miss}")
    print(f"proof suite {args.suite} {args.label}: {'PASS' if not misses else 'FAIL'} "
          f"{len(SUITES[args.suite]) - len(misses)} of {len(SUITES[args.suite])} as expected")
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())
