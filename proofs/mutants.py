#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

UNITS = {
    "rx_canceler": ["rtl/fte_pkg.sv", "rtl/clock_gate.sv", "rtl/rx_canceler.sv"],
    "rx_seq": ["rtl/fte_pkg.sv", "rtl/rx_seq.sv"],
}

# Files that both sides of a miter share unchanged.
SHARED = ("fte_pkg.sv", "clock_gate.sv")

# FAULTS
# Each fault is a text that must stand exactly once in an RTL file and the
# text that replaces it. The edit has the effect of a mutation of the
# sign-off, which works on the netlist of the whole chip, so it is not always
# the literal change that the sign-off names. Faults are named by what they
# break, because the sign-off's numbers move with new lines of the RTL.
FAULTS = {
    # offset_triple_neg[2] is never written with 0 and keeps its value through rst
    "offset-kept": ("rtl/rx_canceler.sv", "offset_triple_neg <= '0;",
                    "if (g != 2) offset_triple_neg <= '0;"),
    # active[2][0] and active[4][0] load 1 at every edge, masked or not
    "active-2": ("rtl/rx_canceler.sv", "active[k] <= 1'b0;", "active[k] <= g == 2 && k == 0;"),
    "active-4": ("rtl/rx_canceler.sv", "active[k] <= 1'b0;", "active[k] <= g == 4 && k == 0;"),
    # a request of the controller is taken again in the cycle of its own apply
    "request-repeat": ("rtl/rx_seq.sv", "&& !request_seen && !slot_apply;", "&& !request_seen && !1'b0;"),
    # threshold_neg[0] keeps its value through rst, which the bench catches
    "threshold-kept": ("rtl/rx_canceler.sv", "threshold_neg <= '0;", "if (g != 0) threshold_neg <= '0;"),
    # the test_mode input of the RCLK root multiplexer's sclk term stuck at 1,
    # which lets sclk through in functional mode as well
    "rclk-mux-sclk": ("rtl/fte.sv", ".clk(rclk), .scan_clk(sclk)", ".clk(rclk | sclk), .scan_clk(sclk)"),
    # the ranking pass of epoch 0 is allowed, whose estimates come from the
    # sums of the refill words
    "rank-epoch-0": ("rtl/rx_seq.sv", "rank_ok <= epoch_seen;", "rank_ok <= 1'b1;"),
    # the replacement condition of the place step inverted: with a free slot
    # found, the side's weakest slot is taken instead, and with every slot
    # taken, the weakest is replaced only by a candidate no stronger than it
    "replace-inverted": ("rtl/place_ctrl.sv",
                         "if (!found && EST_BITS'(cand_estimate) > weakest[side_partner]) begin",
                         "if (!(!found && EST_BITS'(cand_estimate) > weakest[side_partner])) begin"),
    # with every slot taken, the weakest slot is never replaced
    "replace-none": ("rtl/place_ctrl.sv",
                     "if (!found && EST_BITS'(cand_estimate) > weakest[side_partner]) begin",
                     "if (!found && 1'b0) begin"),
}

SEEN = "proofs/rx_canceler_seen.sv"

# The open tools take no derived clock without a model of the clock edges,
# so the miters hold the canceler's clock gates open and the registers
# behind them load at every edge in both copies. Each keeps its own load
# condition behind its gate, so this shows the copies more often and cannot
# hide a difference.
GATE_MODEL = "proofs/clock_gate_cell.sv"

# The induction cases keep the canceler's gates as latches and ANDs, which
# Yosys turns into enables of the unit's clock, and prove the miter by PDR
# for every cycle from the reset on.
GATE_LATCH = "proofs/clock_gate_latch.sv"
INDUCTION_LOWER = """hierarchy -top proof
proc
opt_expr -mux_undef
flatten
memory_collect
memory_map
opt_expr
opt_clean
formalff -declockgate
opt_clean
formalff -declockgate
opt_clean -purge
select -assert-none t:$dlatch
select -assert-none t:$*dff* %ci1:+[CLK] t:$*dff* %d w:clk %d
"""

CASES = {
    "canceler-unchanged": dict(unit="rx_canceler", mutation=None, expect="equivalent"),
    "seq-unchanged": dict(unit="rx_seq", mutation=None, expect="equivalent"),
    "offset-kept": dict(unit="rx_canceler", mutation="offset-kept", expect="different"),
    "offset-kept-settled": dict(unit="rx_canceler", top="rx_canceler_seen", extra=[SEEN],
                                mutation="offset-kept", expect="equivalent"),
    "active-2": dict(unit="rx_canceler", mutation="active-2", expect="equivalent"),
    "active-4": dict(unit="rx_canceler", mutation="active-4", expect="equivalent"),
    "request-repeat": dict(unit="rx_seq", mutation="request-repeat", expect="different"),
    "threshold-kept": dict(unit="rx_canceler", mutation="threshold-kept", expect="different"),
    "threshold-kept-settled": dict(unit="rx_canceler", top="rx_canceler_seen", extra=[SEEN],
                                   mutation="threshold-kept", expect="different"),
}

# The same pairs as a miter for SymbiYosys, bounded, where a counterexample is
# wanted with every signal in its trace, or where the checker gave no answer.
# Its depth counts the cycles from power-up, the reset's included.
#
# The frames cases unroll the same miter in ABC for depth cycles and sweep it
# for equal nodes before the SAT call, so the two copies merge wherever their
# logic agrees. SymbiYosys's engines, which leave that to the solver, gave no
# answer beyond cycle 7 of the settled form. The once cases hold rst low after
# the first RESET_EDGES edges.
#
# The induction cases prove the miter of the canceler as it is, gates and
# all, for every cycle after the reset, where the checker gave no answer.
OPEN_CASES = {
    "offset-kept-open": dict(case="offset-kept", depth=8, expect="different"),
    "offset-kept-settled-open": dict(case="offset-kept-settled", depth=7, expect="no difference"),
    "threshold-kept-settled-open": dict(case="threshold-kept-settled", depth=7, expect="different"),
    "request-repeat-open": dict(case="request-repeat", depth=12, expect="different"),
    "offset-kept-settled-frames": dict(case="offset-kept-settled", depth=7, expect="no difference"),
    "offset-kept-settled-once-frames": dict(case="offset-kept-settled", depth=24, expect="no difference",
                                            once=True),
    "threshold-kept-settled-once-frames": dict(case="threshold-kept-settled", depth=8, expect="different",
                                               once=True),
    "active-2-induction-open": dict(case="active-2", expect="equivalent", induction=True),
    "active-4-induction-open": dict(case="active-4", expect="equivalent", induction=True),
    "offset-kept-induction-open": dict(case="offset-kept", expect="different", induction=True),
}

# PROPERTY CASES
# A claim about the design, proved by k-induction from the reset with
# SymbiYosys. The sign-off's survivor 94 of release 1.7, '!refill' stuck at
# 1 in the due term of a coefficient sum, adds the c of the refill words to
# the sums; proofs/rx_sums_refill.sv holds a copy of the sum logic with that
# fault beside the design's, and claims that every estimate that a ranking
# pass can read is the same in both. Its bad case gives the sequencer a fault
# of its own, under which a pass takes the estimates of the refill, and a
# bounded run of the claim alone, without its supports, must break it. The canceler's tap coefficients are cut free, and
# the design and the copy read them alike: the claim then holds for any
# coefficients, and the datapath that forms them, which reaches the claim
# only through them, stays out of the model.
PROPERTY_SOURCES = ["rtl/fte_pkg.sv", "rtl/clock_gate.sv", GATE_MODEL, "rtl/rx_seq.sv", "rtl/rx_canceler.sv",
                    "proofs/rx_sums_refill.sv"]
PROPERTY_CASES = {
    "refill-sums-property": dict(top="rx_sums_refill", fault=None, depth=24, expect="proved"),
    "refill-sums-bad-property": dict(top="rx_sums_refill", fault="rank-epoch-0", depth=30, mode="bmc",
                                     defines=["CLAIM_ONLY"], expect="failed"),
}
PROPERTY_SCRIPT = """read_slang {defines}--top {top} {files}
prep -top {top}
flatten
opt_clean -purge
cutpoint w:tap_cfull
"""
PROPERTY_STATUS = {0: "proved", 1: "failed", 2: "undecided"}


def prepare_property(case, folder):
    spec = PROPERTY_CASES[case]
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    names = []
    for source in PROPERTY_SOURCES:
        shutil.copy(ROOT / source, folder / Path(source).name)
        names.append(Path(source).name)
    if spec["fault"]:
        mutate(folder / Path(FAULTS[spec["fault"]][0]).name, spec["fault"])
    defines = "".join(f"-D {name} " for name in spec.get("defines", []))
    script = PROPERTY_SCRIPT.format(defines=defines, top=spec["top"], files=" ".join(names))
    (folder / "proof.sby").write_text(
        f"[options]\nmode {spec.get('mode', 'prove')}\ndepth {spec['depth']}\n\n[engines]\nsmtbmc yices\n\n[script]\n{script}\n"
        "[files]\n" + "\n".join(names) + "\n")


# The model steps of SymbiYosys's AIGER flow. Registers that no reset sets
# are free at power-up, and bits that nothing drives are free in every cycle.
FRAMES_MODEL = """read_slang --top proof {files}
prep -top proof
hierarchy -smtcheck
scc -select
simplemap
select -clear
memory_nordff
async2sync
chformal -assume -early
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean
check
setundef -undriven -anyseq
opt -fast
opt_clean
delete */t:$print
hierarchy -simcheck
formalff -assume
flatten
setundef -undriven -anyseq
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
write_aiger -I -B -zinit proof.aig
"""

FRAMES_CHECK = """read_aiger proof.aig
fold
strash
frames -F {depth} -i
strash
fraig
orpos
dsat
"""

RESET_EDGES = 4

STATUS = {0: "equivalent", 1: "different", 2: "undecided"}
OPEN_STATUS = {0: "no difference", 1: "different", 2: "undecided"}

LOWER = """{libraries}read_slang --top {top} {files}
proc
opt_expr -mux_undef
flatten
opt_clean
memory_map
techmap
opt -fast
dffunmap
opt_expr -mux_undef
opt_clean -purge
write_json {folder}/ports.json
write_verilog -noattr -noexpr {folder}/net.v
"""


def case_sources(case):
    spec = CASES[case]
    return UNITS[spec["unit"]] + spec.get("extra", [])


def gate_libraries(case):
    """The kit's library with the clock gate cell, where the unit has one."""
    if "rtl/clock_gate.sv" not in case_sources(case):
        return []
    platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    found = sorted((platform / "lib/NLDM").glob("asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib*"))
    if not found:
        sys.exit(f"no SEQ library in {platform}/lib/NLDM")
    return found[:1]


def mutate(path, fault):
    _, old, new = FAULTS[fault]
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"{path} holds {text.count(old)} copies of '{old}', not one")
    path.write_text(text.replace(old, new))


def prepare(case, folder):
    spec = CASES[case]
    top = spec.get("top", spec["unit"])
    if folder.exists():
        shutil.rmtree(folder)
    for side in ("golden", "candidate"):
        (folder / side).mkdir(parents=True)
        for source in case_sources(case):
            shutil.copy(ROOT / source, folder / side / Path(source).name)
    if spec["mutation"]:
        mutate(folder / "candidate" / Path(FAULTS[spec["mutation"]][0]).name, spec["mutation"])

    # LOWERING
    candidate = folder / "candidate"
    files = " ".join(str(candidate / Path(s).name) for s in case_sources(case))
    script = folder / "lower.ys"
    libraries = "".join(f"read_liberty -lib {library}\n" for library in gate_libraries(case))
    script.write_text(LOWER.format(libraries=libraries, top=top, files=files, folder=candidate))
    with open(folder / "lower.log", "w") as log:
        subprocess.run(["yosys", "-q", "-s", str(script)], stdout=log, stderr=subprocess.STDOUT,
                       check=True)
    if re.search(r"'[bh]x|'[bh]z", (candidate / "net.v").read_text()):
        sys.exit(f"{candidate}/net.v still holds x or z")

    (folder / "top.txt").write_text(top + "\n")
    (folder / "golden" / "sources.txt").write_text(
        "\n".join(f"golden/{Path(s).name}" for s in case_sources(case)) + "\n")


# WHOLE DESIGN
def tree(fault, folder):
    """Every RTL file with the fault, and the bench's file list on them."""
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "rtl").mkdir(parents=True)
    for source in sorted((ROOT / "rtl").glob("*.sv")):
        shutil.copy(source, folder / "rtl" / source.name)
    mutate(folder / FAULTS[fault][0], fault)
    lines = (ROOT / "tb" / "bench.f").read_text().split("\n")
    lines = [f"{folder}/{line}" if line.startswith("rtl/") else line for line in lines]
    (folder / "bench.f").write_text("\n".join(lines))


# MITER
def miter(folder, case, depth=None, once=False, induction=False):
    """A top with both copies on shared inputs, held in reset for the first
    RESET_EDGES edges, with an assertion on every output from then on."""
    top = (folder / "top.txt").read_text().strip()
    ports = json.loads((folder / "candidate" / "ports.json").read_text())["modules"][top]["ports"]
    inputs = [(n, len(p["bits"])) for n, p in ports.items() if p["direction"] == "input"]
    outputs = [(n, len(p["bits"])) for n, p in ports.items() if p["direction"] == "output"]
    width = lambda w: f"[{w - 1}:0] " if w > 1 else ""

    open_folder = folder / "open"
    open_folder.mkdir(exist_ok=True)
    files = []
    for source in case_sources(case):
        name = Path(source).name
        shutil.copy(folder / "golden" / name, open_folder / name)
        if name in SHARED:
            files.append(name)
            if name == "clock_gate.sv":
                model = GATE_LATCH if induction else GATE_MODEL
                shutil.copy(ROOT / model, open_folder / Path(model).name)
                files.append(Path(model).name)
            continue
        text = (folder / "candidate" / name).read_text()
        for module in ("rx_canceler_seen", "rx_canceler", "rx_seq"):
            text = re.sub(rf"\b{module}\b(?=\s)", f"{module}_mutant", text)
        (open_folder / f"mutant_{name}").write_text(text)
        files += [name, f"mutant_{name}"]

    lines = ["module proof ("]
    lines.append(",\n".join(f"  input logic {width(w)}{n}" for n, w in inputs))
    lines.append(");")
    lines.append("  logic [2:0] edges = '0;")
    lines.append(f"  always_ff @(posedge clk) if (edges != 3'd{RESET_EDGES}) edges <= edges + 1'b1;")
    held = "" if once else "rst || "
    lines.append(f"  logic unit_rst;\n  assign unit_rst = {held}edges != 3'd{RESET_EDGES};")
    for side, module in (("golden", top), ("mutant", f"{top}_mutant")):
        for name, w in outputs:
            lines.append(f"  logic {width(w)}{side}_{name};")
        connections = [f".{n}({'unit_rst' if n == 'rst' else n})" for n, _ in inputs]
        connections += [f".{n}({side}_{n})" for n, _ in outputs]
        lines.append(f"  {module} u_{side} (" + ", ".join(connections) + ");")
    same = " && ".join(f"golden_{n} == mutant_{n}" for n, _ in outputs)
    lines.append(f"  always_comb if (edges == 3'd{RESET_EDGES}) assert ({same});")
    lines.append("endmodule")
    (open_folder / "proof.sv").write_text("\n".join(lines) + "\n")
    files.append("proof.sv")

    if induction:
        (open_folder / "proof.sby").write_text(
            f"[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\n"
            f"read_slang --top proof {' '.join(files)}\n{INDUCTION_LOWER}\n[files]\n" + "\n".join(files) + "\n")
        return
    (open_folder / "proof.ys").write_text(FRAMES_MODEL.format(files=" ".join(files)))
    (open_folder / "proof.abc").write_text(FRAMES_CHECK.format(depth=depth))
    (open_folder / "proof.sby").write_text(
        f"[options]\nmode bmc\ndepth {depth}\n\n[engines]\nsmtbmc yices\n\n[script]\n"
        f"read_slang --top proof {' '.join(files)}\nprep -top proof\n\n[files]\n"
        + "\n".join(files) + "\n")


# COUNTEREXAMPLE
def read_trace(path):
    """Values by scope and bit name at each time of a VCD file."""
    names = {}
    scope = None
    values = {}
    steps = []
    with open(path) as trace:
        for line in trace:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope = words[2]
            elif words[0] == "$var":
                names.setdefault(words[3], []).append((scope, words[4]))
            elif words[0] == "$enddefinitions":
                break
        for line in trace:
            line = line.strip()
            if not line:
                continue
            if line[0] == "#":
                if steps:
                    steps[-1] = (steps[-1][0], dict(values))
                steps.append((int(line[1:]), {}))
            elif line[0] in "01xz":
                for key in names.get(line[1:], []):
                    values[key] = line[0]
            elif line[0] == "b":
                bits, code = line[1:].split()
                for key in names.get(code, []):
                    values[key] = bits
    if steps:
        steps[-1] = (steps[-1][0], dict(values))
    return steps


def bus(values, scope, name, width):
    whole = values.get((scope, name))
    if whole is not None:
        bits = whole.rjust(width, "x" if whole[0] in "xz" else "0")[-width:][::-1]
    else:
        bits = [values.get((scope, f"{name}[{i}]"), "x") for i in range(width)]
    if width == 1:
        return bits[0]
    if any(b not in "01" for b in bits):
        return "".join(reversed(bits))
    return f"{int(''.join(reversed(bits)), 2):0{(width + 3) // 4}x}"


def counterexample(folder):
    ports = json.loads((folder / "candidate" / "ports.json").read_text())
    top = (folder / "top.txt").read_text().strip()
    module = ports["modules"][top]["ports"]
    inputs = [(n, len(p["bits"])) for n, p in module.items() if p["direction"] == "input"]
    steps = read_trace(folder / "result" / "diff.vcd")
    lines = []
    edge = 0
    for time, values in steps:
        if values.get(("golden", "clk")) != "1":
            continue
        edge += 1
        changed = [f"{n}={bus(values, 'golden', n, w)}" for n, w in inputs if n != "clk"]
        lines.append(f"edge {edge} (t={time}) inputs: " + " ".join(changed))
    return lines


def miter_counterexample(folder):
    """Inputs at each rising edge of the miter's trace, and the outputs after
    it where the two copies differ."""
    top = (folder / "top.txt").read_text().strip()
    ports = json.loads((folder / "candidate" / "ports.json").read_text())["modules"][top]["ports"]
    inputs = [(n, len(p["bits"])) for n, p in ports.items() if p["direction"] == "input" and n != "clk"]
    outputs = [(n, len(p["bits"])) for n, p in ports.items() if p["direction"] == "output"]
    steps = read_trace(folder / "open" / "proof" / "engine_0" / "trace.vcd")
    lines = []
    scope = "proof"
    # The trace holds one step every 10 time units, with the clock drawn
    # high and low inside it.
    for time, values in steps:
        if time % 10:
            continue
        held = bus(values, scope, "edges", 3) != f"{RESET_EDGES:x}"
        shown = [f"{n}={bus(values, scope, n, w)}" for n, w in inputs]
        lines.append(f"cycle {time // 10}{' (held in reset)' if held else ''}: " + " ".join(shown))
        for name, width in outputs:
            golden = bus(values, scope, f"golden_{name}", width)
            mutant = bus(values, scope, f"mutant_{name}", width)
            if golden != mutant:
                lines.append(f"  {name}: golden {golden}, mutant {mutant}")
    return lines


def verdict(folder, cases):
    failed = 0
    rows = []
    for case in cases:
        status_file = folder / case / "status"
        status = status_file.read_text().strip() if status_file.exists() else "missing"
        if case in PROPERTY_CASES:
            names = PROPERTY_STATUS
        elif case in OPEN_CASES and not OPEN_CASES[case].get("induction"):
            names = OPEN_STATUS
        else:
            names = STATUS
        outcome = names.get(int(status), f"no answer (exit {status})") if status.isdigit() else status
        expect = (CASES.get(case) or OPEN_CASES.get(case) or PROPERTY_CASES[case])["expect"]
        ok = outcome == expect
        failed += not ok
        seconds_file = folder / case / "seconds"
        seconds = seconds_file.read_text().strip() if seconds_file.exists() else "?"
        rows.append(f"{case:18} {outcome:14} expected {expect:14} {seconds:>5} s  {'ok' if ok else 'FAILED'}")
        if outcome == "different" and (folder / case / "result" / "diff.vcd").exists():
            cycles = counterexample(folder / case)
            (folder / case / "counterexample.txt").write_text("\n".join(cycles) + "\n")
        if outcome == "different" and (folder / case / "open" / "proof" / "engine_0" / "trace.vcd").exists():
            cycles = miter_counterexample(folder / case)
            (folder / case / "counterexample.txt").write_text("\n".join(cycles) + "\n")
    summary = "\n".join(rows) + f"\n{len(cases) - failed} of {len(cases)} cases as expected\n"
    (folder / "summary.txt").write_text(summary)
    print(summary, end="")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "tree", "verdict"])
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--dir", type=Path, required=True)
    args = parser.parse_args()
    known = sorted(FAULTS) if args.step == "tree" else sorted(CASES) + sorted(OPEN_CASES) + sorted(PROPERTY_CASES)
    for case in args.cases:
        if case not in known:
            parser.error(f"no case {case}; the {args.step} step takes {', '.join(known)}")
    if args.step == "tree":
        for fault in args.cases:
            tree(fault, args.dir / fault)
        return 0
    if args.step == "prepare":
        for case in args.cases:
            if case in PROPERTY_CASES:
                prepare_property(case, args.dir / case)
            elif case in OPEN_CASES:
                spec = OPEN_CASES[case]
                prepare(spec["case"], args.dir / case)
                miter(args.dir / case, spec["case"], spec.get("depth"), spec.get("once", False),
                      spec.get("induction", False))
            else:
                prepare(case, args.dir / case)
        return 0
    return verdict(args.dir, args.cases)


if __name__ == "__main__":
    sys.exit(main())
