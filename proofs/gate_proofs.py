#!/usr/bin/env python3
"""Proofs that each changed unit stores what release 1.3 stored.

prepare UNIT --dir D   writes D/UNIT: the golden's sources, the units of
                       release 1.3 (with the later changes of function
                       patched in, and the ports that only the new units
                       have added, inputs unread and outputs tied to 0), and
                       the candidate, the units as they are now lowered to
                       gate cells by Yosys with the clock gate cell kept;
                       either side may take the edits that the case lists
prepare UNIT --bad     the same with the case's bad edit, which must fail
verdict UNITS --dir D  reads the status of each run and judges them

A case may take a proof top from proofs/ that builds a unit's sources and
strobes as fte does. The sections of the top named as taken from fte must
read as they do in rtl/fte.sv.

A case with a list of complemented registers, or marked paired, is proved
register by register: each register holds the value of the same register
of the golden, or its complement where the list names it, at every edge.
The registers that the proof found complemented must be exactly those
listed. Other cases are proved at their outputs from a reset, with the
registers free.

New gates that a source's strobe opens are first proved with the gates
held open (taken out) against release 1.3. The rest of their proof is the
property checker's (PROPERTY_CASES), since the equivalence checker pairs
registers one to one and cannot find the invariant that it needs:

UNIT_gates     from reset, by induction (PDR), each register behind a new
               gate equals what it would load whenever its gate is shut
UNIT_strobes   from reset, each new gate is open at every edge at which a
               source of its registers differs from what it was at the
               last edge that the gate passed
UNIT_open      one step from any state in which the first claim holds,
               the unit as it is and the same RTL with its new gates held
               open (the test enable tied to 1) load the same value into
               every register; from the same power-up state they therefore
               agree at every register at every edge

prepare-property CASE --dir D [--bad]   writes D/CASE: sources and proof.sby
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RELEASE = "cd367e1"          # release 1.3
PACKAGE = "fte_pkg.sv"

# CHANGES OF FUNCTION
# A change of function made after release 1.3 goes into the golden as well,
# so that each case still proves what the gates changed and nothing else.
# A patch holds unified diffs of files of rtl/ and must apply to the release.
GOLDEN_PATCHES = ["proofs/coefficient_sums.patch", "proofs/handshake_resets.patch"]


def words(name, width, indices, lowest=0):
    """Register bits of whole words of a packed array, as the lowering names them."""
    return [f"{name}[{(index - lowest) * width + bit}]" for index in indices for bit in range(width)]


OFFSETS_NOW = "single_level = signed'(OFFSET_BITS'(offset_level));"
OFFSETS_BEFORE = "single_level = signed'(OFFSET_BITS'(level));"

UNITS = {
    "cdc_handshake": {
        "files": ["sync_2ff.sv", "cdc_handshake.sv"],
        "clocks": ["src_clk", "dst_clk"],
        "reset": {"src_rst": 1, "dst_rst": 1, "dst_data_rst": 1},
        "parameters": {"WIDTH": 4},
        "bad": (".enable    (dst_data_reset || destination_take)", ".enable    (destination_take)"),
    },
    "rx_tap_select": {
        "files": ["rx_tap_select.sv"],
        "clocks": ["clk"],
        "reset": {"rst": 1},
        "bad": (".enable    (rst || load)", ".enable    (load)"),
    },
    # The canceler with its new gates held open, against release 1.3. Its
    # offsets load from the level here, as in release 1.3: the checker found
    # no pairing of the registers against a golden whose offsets follow the
    # thresholds one edge later, as they do now, and offset_level then has no
    # reader. rx_canceler_offsets proves the canceler as it is at its outputs.
    "rx_canceler": {
        "files": ["rx_canceler.sv"],
        "clocks": ["clk"],
        "reset": {"rst": 1},
        "added": {"rx_canceler": ["input logic level_load"]},
        "open_gates": ["u_product_gate", "u_level_gate", "u_offset_level_gate"],
        "candidate_edits": [("rtl/rx_canceler.sv", OFFSETS_NOW, OFFSETS_BEFORE)],
        "complemented": words("selected_staged_n", 300, [0]),
        "bad": (".enable    (clear || due)", ".enable    (due)"),
    },
    # The same canceler as it is, at its outputs, against release 1.3 with
    # the offsets taken from a copy of the level one edge after the
    # thresholds. The bad copy takes them from the level again, at the
    # thresholds' edge.
    "rx_canceler_offsets": {
        "unit": "rx_canceler",
        "files": ["rx_canceler.sv"],
        "clocks": ["clk"],
        "reset": {"rst": 1},
        "added": {"rx_canceler": ["input logic level_load"]},
        "golden_edits": {"rx_canceler.sv": [
            ("  // LEVELS\n",
             "  logic [LEVEL_BITS-1:0] offset_level;\n\n"
             "  always_ff @(posedge clk) begin\n"
             "    offset_level <= rst ? '0 : level;\n"
             "  end\n\n"
             "  // LEVELS\n"),
            (OFFSETS_BEFORE, OFFSETS_NOW)]},
        "open_gates": ["u_product_gate", "u_level_gate", "u_offset_level_gate"],
        "bad": (OFFSETS_NOW, OFFSETS_BEFORE),
        "wall": 360,
    },
    "place_ctrl": {
        "files": ["place_mult.sv", "place_ctrl.sv"],
        "clocks": ["clk"],
        "reset": {"rst": 1},
        "bad": (".enable    (sum_capture || ranking", ".enable    (ranking"),
        "wall": 600,
    },
    # Odd words of both lines are stored complemented. The bad copy keeps
    # the error-sign line in the other polarity, which is still equivalent
    # at the ports but not the listed storage.
    "rx_history": {
        "files": ["rx_history.sv"],
        "clocks": ["clk"],
        "reset": {"rst": 1},
        "complemented": words("dec_older", 100, range(1, 16, 2), lowest=1)
                        + words("err_older", 50, range(1, 15, 2), lowest=1),
        "bad": [("err_older[1] <= ~error_sign;", "err_older[1] <= error_sign;"),
                ("err_history[h] = h % 2 ? ~err_older[h] : err_older[h];",
                 "err_history[h] = h % 2 ? err_older[h] : ~err_older[h];")],
    },
    # Even ages are stored complemented. The bad copy stores age 0 true, so
    # every age after it has the wrong polarity too.
    "tx_history": {
        "files": ["tx_history.sv"],
        "clocks": ["clk_west", "clk_east"],
        "reset": {},
        "complemented": [name for symbol in range(50)
                         for name in words(f"g_symbol[{symbol}].column", 2, range(0, 14, 2))],
        "bad": ("column <= ~{column[TX_HISTORY_WORDS-2:0], word[2*j +: 2]};",
                "column <= {~column[TX_HISTORY_WORDS-2:0], word[2*j +: 2]};"),
    },
    # The transmit tap set from the image's crossing to the FIR, with the
    # new gates held open, against the same composition of release 1.3. The
    # bad copy forms the FIR's multiples from the first coefficient stage.
    # It takes the select of tap 0 alone, because the lowering of all three
    # took 160 s a copy (run 061). The property cases take all three.
    "tx_tap_set": {
        "top": "tx_tap_set",
        "parameters": {"SELECTS": 1},
        "files": ["sync_2ff.sv", "cdc_handshake.sv", "tx_front.sv", "tx_tap_select.sv", "tx_fir.sv"],
        "fte_sections": ["TAP SET STROBE"],
        "clocks": ["mclk", "tclk_root"],
        "reset": {"transmit_source_rst": 1, "tclk_rst": 1, "mclk_rst_in_tclk": 1},
        "added": {"tx_front": ["input logic [1:0] tap_load", "output logic [1:0] tap_loaded"],
                  "tx_tap_select": ["input logic rst", "input logic [1:0] tap_loaded"],
                  "tx_fir": ["input logic [1:0] tap_loaded"]},
        "open_gates": ["u_tap_gate", "u_code_gate"],
        "paired": True,
        "bad": ("rtl/tx_fir.sv", "single[k] <= PRODUCT_BITS'($signed(coef[2][k]));",
                "single[k] <= PRODUCT_BITS'($signed(coef[1][k]));"),
    },
}

# The candidate's undefined bits (unused parts of wide words) are tied to 0,
# which the checker needs of a candidate; the proof then holds for that
# choice. A unit proved register by register keeps every register of its
# RTL, so its lowering neither merges equal registers nor folds constant
# ones.
KEEP_REGISTERS = "opt_expr\nopt_clean"
LOWER = """read_liberty -lib {gate_library}
read_slang --top {top} {parameters} {files}
proc
opt_expr -mux_undef
flatten
opt_clean
memory_map
techmap
{optimize}
dffunmap
opt_expr -mux_undef
setundef -zero -undriven
setundef -zero
splitnets
opt_clean -purge
write_verilog -noattr -noexpr {target}
"""


# Seconds that the checker may take on a case. Each case runs well inside
# its own, so one that reaches it ends as undecided instead of holding up
# the sign-off.
WALL = 240


# PROPERTY CASES
# Each proof top derives the clocks from one formal clock and holds every
# reset for the first edges. The gates' cells are latches and ANDs
# (proofs/clock_gate_latch.sv), which Yosys turns into enables of that clock.
RX_PROPERTY_FILES = ["rtl/fte_pkg.sv", "proofs/clock_gate_latch.sv", "rtl/clock_gate.sv", "rtl/sync_2ff.sv",
                     "rtl/cdc_handshake.sv", "rtl/rx_canceler.sv", "proofs/rx_canceler_level.sv",
                     "proofs/rx_canceler_gates.sv"]
TX_PROPERTY_FILES = ["rtl/fte_pkg.sv", "proofs/clock_gate_latch.sv", "rtl/clock_gate.sv", "rtl/sync_2ff.sv",
                     "rtl/cdc_handshake.sv", "rtl/tx_front.sv", "rtl/tx_tap_select.sv", "rtl/tx_fir.sv",
                     "proofs/tx_tap_set.sv", "proofs/tx_tap_set_gates.sv"]
RX_LEVEL_BAD = ("proofs/rx_canceler_level.sv", "level_pending <= rclk_rst || (", "level_pending <= (")
TX_LOAD_BAD = ("proofs/tx_tap_set.sv", "assign tx_tap_load = transmit_pending | {2{transmit_load}};",
               "assign tx_tap_load = transmit_pending;")

PROPERTY_CASES = {
    "rx_canceler_gates": dict(top="rx_canceler_gates", files=RX_PROPERTY_FILES, claim="HELD_CLAIMED",
                              fte_sections={"rx_canceler_level": ["LEVEL STROBE"]}, bad=RX_LEVEL_BAD, wall=300),
    "rx_canceler_strobes": dict(top="rx_canceler_gates", files=RX_PROPERTY_FILES, claim="STROBES_CLAIMED",
                                fte_sections={"rx_canceler_level": ["LEVEL STROBE"]}, bad=RX_LEVEL_BAD, wall=120),
    "rx_canceler_open": dict(top="rx_canceler_gates", files=RX_PROPERTY_FILES, claim="HELD_ASSUMED",
                             fte_sections={"rx_canceler_level": ["LEVEL STROBE"]},
                             open_gates=["u_product_gate", "u_level_gate", "u_offset_level_gate"], wall=120),
    "tx_tap_set_gates": dict(top="tx_tap_set_gates", files=TX_PROPERTY_FILES, claim="HELD_CLAIMED",
                             fte_sections={"tx_tap_set": ["TAP SET STROBE"]}, bad=TX_LOAD_BAD, wall=300),
    "tx_tap_set_strobes": dict(top="tx_tap_set_gates", files=TX_PROPERTY_FILES, claim="STROBES_CLAIMED",
                               fte_sections={"tx_tap_set": ["TAP SET STROBE"]}, bad=TX_LOAD_BAD, wall=120),
    "tx_tap_set_open": dict(top="tx_tap_set_gates", files=TX_PROPERTY_FILES, claim="HELD_ASSUMED",
                            fte_sections={"tx_tap_set": ["TAP SET STROBE"]},
                            open_gates=["u_tap_gate", "u_code_gate"], wall=120),
}

# Lowering for the property checker. Memories become registers, and the
# gated clocks become enables of the formal clock. Only unread registers
# are dropped, so both copies of an open case keep the same registers.
PROPERTY_LOWER = """hierarchy -top {top}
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
opt_clean
formalff -declockgate
opt_clean
formalff -declockgate
opt_clean -purge
select -assert-none t:$dlatch
select -assert-none t:$*dff* %ci1:+[CLK] t:$*dff* %d w:clock %d
"""

# The open case: each register of both copies becomes an input for its
# present value and an output for its next one, the copies share the
# inputs, and the miter asserts that every output agrees. The registers'
# power-up values go, since these inputs stand for any state.
PROPERTY_MITER = """rename {top} gated
design -stash gated
read_slang --top {top} {open_files}
{lower}rename {top} held_open
design -copy-from gated -as gated gated
dffunmap
expose -dff -evert-dff gated held_open
setattr -unset init w:*
opt_clean
miter -equiv -flatten -make_assert gated held_open miter
hierarchy -top miter
select -assert-none t:$*dff* t:$dlatch
"""


class ProofError(Exception):
    pass


def has_scan_en(text, module):
    header = re.search(rf"\bmodule\s+{module}\b(.*?)\n\);", text, re.S)
    return bool(header and re.search(r"\bscan_en\b", header.group(1)))


def release_file(name):
    result = subprocess.run(["git", "show", f"{RELEASE}:rtl/{name}"], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise ProofError(f"rtl/{name} of release 1.3 ({RELEASE}) is not in this clone: {result.stderr.strip()}")
    text = result.stdout
    for patch in GOLDEN_PATCHES:
        text = patched(text, name, ROOT / patch)
    return text


def patched(text, name, patch):
    """The text of rtl/name with the patch's diff of that file applied, if it has one."""
    with tempfile.TemporaryDirectory() as folder:
        target = Path(folder) / "rtl" / name
        target.parent.mkdir()
        target.write_text(text)
        result = subprocess.run(["git", "apply", "--include", f"rtl/{name}", str(patch)], cwd=folder,
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise ProofError(f"{patch.name} does not apply to rtl/{name} of release 1.3: {result.stderr.strip()}")
        return target.read_text()


REGISTER = re.compile(r"(\\\$_[A-Z]*DFF[A-Z0-9_]*\s+\S+\s+(?:/\*.*?\*/\s*)?\()(.*?)(\);)", re.S)
PIN = re.compile(r"\.([A-Z]+)\((\\\S+ |[^()]*?)\s*\)")


def restore_polarity(netlist, names):
    """Stores each listed register of the lowered candidate in the polarity of
    release 1.3: its D and its Q each pass through an inverter, so its
    readers see what they saw before. The registers then pair one to one
    with the same polarity, and any register still found complemented is
    one that the list and the RTL disagree on."""
    text = netlist.read_text()
    wanted = set(names)
    found = set()
    cells = []

    def turn(match):
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(match.group(2)))
        stored = pins.get("Q", "").lstrip("\\")
        if stored not in wanted:
            return match.group(0)
        found.add(stored)
        number = len(cells)
        data, output = f"_restore_d{number}_", f"_restore_q{number}_"
        cells.append((pins["D"], data, pins["Q"], output))
        body = PIN.sub(lambda pin: f".{pin.group(1)}({data})" if pin.group(1) == "D"
                       else f".{pin.group(1)}({output})" if pin.group(1) == "Q" else pin.group(0), match.group(2))
        return match.group(1) + body + match.group(3)

    text = REGISTER.sub(turn, text)
    if found != wanted:
        missing = sorted(wanted - found)
        raise ProofError(f"{len(missing)} listed registers are not registers of the candidate: {', '.join(missing[:4])}")
    wires = "".join(f"  wire {data};\n  wire {output};\n" for _, data, _, output in cells)
    inverters = "".join(f"  \\$_NOT_  _restore_nd{number}_ (.A({data_in} ), .Y({data}));\n"
                        f"  \\$_NOT_  _restore_nq{number}_ (.A({output}), .Y({stored} ));\n"
                        for number, (data_in, data, stored, output) in enumerate(cells))
    header = text.index(";", text.index("module")) + 1
    end = text.rindex("endmodule")
    netlist.write_text(text[:header] + "\n" + wires + text[header:end] + inverters + text[end:])
    return len(cells)


def section(text, label):
    """The code lines of a section of a file, from its capital label to the
    next label or the end of the module, without comments or indentation."""
    lines = text.splitlines()
    heads = [number for number, line in enumerate(lines) if line.strip() == f"// {label}"]
    if len(heads) != 1:
        return None
    body = []
    for line in lines[heads[0] + 1:]:
        if re.fullmatch(r"\s*// [A-Z][A-Z0-9 ]+", line) or line.strip() == "endmodule":
            break
        code = line.split("//", 1)[0].strip()
        if code:
            body.append(code)
    return body


GATE = re.compile(r"clock_gate\s+(\w+)\s*\((.*?)\);", re.S)


def hold_open(text, names, how):
    """Holds the named clock gates open. "bypass" takes the gate out, its
    clock straight through, so the strobes behind its enable fall away;
    "scan_en" ties its test enable to 1, which keeps them as its enable."""
    found = set()

    def change(match):
        if match.group(1) not in names:
            return match.group(0)
        found.add(match.group(1))
        pins = dict(re.findall(r"\.(\w+)\s*(?:\(([^()]*)\))?", match.group(2)))
        if how == "bypass":
            return f"assign {pins['clk_gated'] or 'clk_gated'} = {pins['clk'] or 'clk'};"
        return re.sub(r"\.scan_en\b(\s*\([^()]*\))?", ".scan_en (1'b1)", match.group(0))

    return GATE.sub(change, text), found


def prepare(unit, folder, bad):
    spec = UNITS[unit]
    case = folder / (f"{unit}-bad" if bad else unit)
    own = spec.get("unit", unit)
    top = spec.get("top", own)
    for part in ("golden", "candidate", "result"):
        (case / part).mkdir(parents=True, exist_ok=True)

    # COMPOSITION
    # A proof top takes the sections of fte that form its strobes as they
    # stand, so a change there in fte must be made in the top as well.
    top_file = ROOT / "proofs" / f"{top}.sv" if "top" in spec else None
    if top_file:
        check_sections({top: spec.get("fte_sections", [])})

    # GOLDEN
    # Ports that only the new units have are added to the old ones: inputs
    # unread, outputs tied to 0. The proof top is the same on both sides.
    opened = set()
    sources = []
    for name in [PACKAGE, "clock_gate.sv"] + spec["files"]:
        text = release_file(name)
        for old, new in spec.get("golden_edits", {}).get(name, []):
            if text.count(old) != 1:
                raise ProofError(f"rtl/{name} of release 1.3 has {text.count(old)} copies of {old!r}, not one")
            text = text.replace(old, new)
        module = Path(name).stem
        ports = list(spec.get("added", {}).get(module, []))
        if has_scan_en((ROOT / "rtl" / name).read_text(), module) and not has_scan_en(text, module):
            ports.append("input logic scan_en")
        if ports:
            (case / "golden" / f"release_{name}").write_text(text)
            subprocess.run([sys.executable, str(ROOT / "scripts" / "unit_reference.py"),
                            str(case / "golden" / f"release_{name}"), str(case / "golden" / name), "--module", module]
                           + [argument for port in ports for argument in ("--port", port)], check=True)
        else:
            (case / "golden" / name).write_text(text)
        sources.append(f"golden/{name}")
    if top_file:
        (case / "golden" / top_file.name).write_text(top_file.read_text())
        sources.append(f"golden/{top_file.name}")
    (case / "golden" / "sources.txt").write_text("\n".join(sources) + "\n")

    # CANDIDATE
    # An edit names its file where it is not the unit's own.
    files = [ROOT / "rtl" / PACKAGE, ROOT / "rtl" / "clock_gate.sv"] + [ROOT / "rtl" / name for name in spec["files"]]
    if top_file:
        files.append(top_file)
    if spec.get("open_gates"):
        for index, file in enumerate(files):
            text, found = hold_open(file.read_text(), spec["open_gates"], "bypass")
            if found:
                opened |= found
                files[index] = case / "candidate" / file.name
                files[index].write_text(text)
    missing = set(spec.get("open_gates", [])) - opened
    if missing:
        raise ProofError(f"no clock gate {', '.join(sorted(missing))} in the sources of {unit}")
    edits = list(spec.get("candidate_edits", []))
    if bad:
        edits += spec["bad"] if isinstance(spec["bad"], list) else [spec["bad"]]
    for edit in edits:
        path, old, new = edit if len(edit) == 3 else (f"rtl/{own}.sv", *edit)
        source = ROOT / path
        target = case / "candidate" / source.name
        text = (target if target in files else source).read_text()
        if text.count(old) != 1:
            raise ProofError(f"{path} has {text.count(old)} copies of {old!r}, not one")
        target.write_text(text.replace(old, new))
        if source in files:
            files[files.index(source)] = target
    platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    gate_library = sorted((platform / "lib/NLDM").glob("asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib*"))
    if not gate_library:
        raise ProofError(f"no SEQ library in {platform}/lib/NLDM")
    parameters = " ".join(f"-G {name}={value}" for name, value in spec.get("parameters", {}).items())
    script = LOWER.format(gate_library=gate_library[0], top=top, parameters=parameters,
                          files=" ".join(str(file) for file in files), target=case / "candidate" / "net.v",
                          optimize=KEEP_REGISTERS if "complemented" in spec or spec.get("paired") else "opt -fast")
    (case / "lower.ys").write_text(script)
    with open(case / "lower.log", "w") as log:
        if subprocess.run(["yosys", "-q", "-s", str(case / "lower.ys")], stdout=log, stderr=subprocess.STDOUT).returncode:
            raise ProofError(f"lowering {unit} failed, see {case / 'lower.log'}")
    if spec.get("complemented"):
        restore_polarity(case / "candidate" / "net.v", spec["complemented"])

    # JOB SETTINGS
    paired = "complemented" in spec or spec.get("paired", False)
    settings = {"top": top, "clocks": spec["clocks"], "reset": spec["reset"],
                "parameters": spec.get("parameters", {}), "paired": paired,
                "expect": "different" if bad else "equivalent"}
    (case / "settings.json").write_text(json.dumps(settings, indent=1) + "\n")
    (case / "parameters.txt").write_text(parameters + "\n")
    (case / "top.txt").write_text(top + "\n")
    (case / "wall.txt").write_text(f"{spec.get('wall', WALL)}\n")
    (case / "clocks.txt").write_text("[" + ", ".join(f"'{clock}'" for clock in spec["clocks"]) + "]\n")
    (case / "reset.txt").write_text("{" + ", ".join(f"{k}: {v}" for k, v in spec["reset"].items()) + "}\n")
    scan_en = has_scan_en((top_file or ROOT / "rtl" / f"{own}.sv").read_text(), top)
    (case / "constants.txt").write_text("{scan_en: 0}\n" if scan_en else "{}\n")
    (case / "registers.txt").write_text("paired\n" if paired else "free\n")
    (case / "complemented.txt").write_text("".join(f"{name}\n" for name in sorted(spec.get("complemented", []))))
    for stale in ("status", "turned.txt"):
        (case / stale).unlink(missing_ok=True)


def check_sections(sections):
    fte = (ROOT / "rtl" / "fte.sv").read_text()
    for top, labels in sections.items():
        for label in labels:
            mine = section((ROOT / "proofs" / f"{top}.sv").read_text(), label)
            if mine is None or mine != section(fte, label):
                raise ProofError(f"section {label} of proofs/{top}.sv is not that of rtl/fte.sv")


def prepare_property(name, folder, bad):
    spec = PROPERTY_CASES[name]
    case = folder / (f"{name}-bad" if bad else name)
    if case.exists():
        subprocess.run(["rm", "-rf", str(case)], check=True)
    (case / "gated").mkdir(parents=True)
    check_sections(spec.get("fte_sections", {}))

    # SOURCES
    # The bad copy of a claim drops the reset term of a strobe's flag. The
    # bad copy of an open case leaves out the first claim.
    claim = spec["claim"]
    edits = {}
    if bad and "bad" in spec:
        path, old, new = spec["bad"]
        edits[path] = (old, new)
    elif bad:
        claim = "HELD_NONE"
    for path in spec["files"]:
        text = (ROOT / path).read_text()
        if path in edits:
            old, new = edits[path]
            if text.count(old) != 1:
                raise ProofError(f"{path} has {text.count(old)} copies of {old!r}, not one")
            text = text.replace(old, new)
        (case / "gated" / Path(path).name).write_text(text)
    gated = " ".join(f"gated/{Path(path).name}" for path in spec["files"])
    lower = PROPERTY_LOWER.format(top=spec["top"])
    script = f"read_slang -D {claim} --top {spec['top']} {gated}\n{lower}"
    copies = [f"gated/{Path(path).name}" for path in spec["files"]]
    if "open_gates" in spec:
        (case / "open").mkdir()
        opened = set()
        for path in spec["files"]:
            text, found = hold_open((ROOT / path).read_text(), spec["open_gates"], "scan_en")
            opened |= found
            (case / "open" / Path(path).name).write_text(text)
        if opened != set(spec["open_gates"]):
            raise ProofError(f"no clock gate {', '.join(sorted(set(spec['open_gates']) - opened))} in {name}")
        open_files = " ".join(f"open/{Path(path).name}" for path in spec["files"])
        script += PROPERTY_MITER.format(top=spec["top"], open_files=open_files, lower=lower)
        copies += [f"open/{Path(path).name}" for path in spec["files"]]
    files = "".join(f"{copy} {case.resolve() / copy}\n" for copy in copies)
    (case / "proof.sby").write_text(f"[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\n{script}\n"
                                    f"[files]\n{files}")
    (case / "wall.txt").write_text(f"{spec['wall']}\n")
    settings = {"checker": "property", "expect": "fails" if bad else "proved"}
    (case / "settings.json").write_text(json.dumps(settings, indent=1) + "\n")


def turned(case):
    """Registers that the checker paired with a complement: their count, and
    the names it gave, as bits of the golden's register outputs where the
    golden's register cell drives one whole word."""
    count, *names = (case / "turned.txt").read_text().split()
    golden = (case / "golden" / "ref.v").read_text()
    outputs = dict(re.findall(r"\\\$\w*dff\w*\s+#\(.*?\)\s+(\S+)\s*\([^;]*?\.Q\((\w+)\)", golden, re.S))
    named = []
    for name in names:
        cell, bit = re.fullmatch(r"(.*?)(\[\d+\])?", name).groups()
        named.append(outputs[cell] + (bit or "") if cell in outputs else name)
    return int(count), named


def verdict(cases, folder):
    failures = 0
    print(f"{'case':<26}{'expected':<12}{'checker':<12}{'polarity':<18}{'seconds':>8}  result")
    for name in cases:
        case = folder / name
        try:
            settings = json.loads((case / "settings.json").read_text())
            expect = settings["expect"]
            if settings.get("checker") == "property":
                status = int((case / "status").read_text().split()[0])
                seconds = (case / "seconds").read_text().strip()
                found = {0: "proved", 1: "fails", 2: "undecided", 124: "time-out"}.get(status, f"exit {status}")
                good = found == expect
                failures += not good
                print(f"{name:<26}{expect:<12}{found:<12}{'-':<18}{seconds:>8}  {'as expected' if good else 'FAIL'}")
                continue
            status = int((case / "status").read_text().split()[0])
            seconds = (case / "seconds").read_text().strip()
            count, names = turned(case) if settings["paired"] and status == 0 else (0, [])
        except (OSError, ValueError, KeyError, IndexError) as error:
            print(f"{name:<26}cannot read the run: {error}")
            failures += 1
            continue
        checker = {0: "equivalent", 1: "different", 2: "undecided", 124: "time-out"}.get(status, f"exit {status}")
        found = checker
        if not settings["paired"]:
            polarity = "-"
        elif status != 0:
            polarity = "not read"
        elif count:
            polarity = f"{count} not as listed"
            found = "different"
        else:
            polarity = "as listed"
        good = found == expect
        failures += not good
        print(f"{name:<26}{expect:<12}{checker:<12}{polarity:<18}{seconds:>8}  {'as expected' if good else 'FAIL'}")
        if count:
            print(f"  complemented against the list: {', '.join(names[:4])}{' and more' if count > 4 else ''}")
    print(("GATE PROOFS FAIL: " if failures else "GATE PROOFS PASS: ")
          + f"{len(cases) - failures} of {len(cases)} as expected")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["prepare", "prepare-property", "verdict"])
    parser.add_argument("units", nargs="+")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()
    folder = Path(args.dir)
    try:
        if args.action == "prepare-property":
            for name in args.units:
                if name not in PROPERTY_CASES:
                    raise ProofError(f"no property case {name}")
                prepare_property(name, folder, args.bad)
            return 0
        if args.action == "prepare":
            for unit in args.units:
                if unit not in UNITS:
                    raise ProofError(f"no unit {unit}")
                prepare(unit, folder, args.bad)
            return 0
        return verdict(args.units, folder)
    except (ProofError, subprocess.CalledProcessError, OSError) as error:
        print(f"GATE PROOFS FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
