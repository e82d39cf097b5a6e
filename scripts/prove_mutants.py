#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests/cases/mutant_proofs.toml"
CELLS = ROOT / "tests/cases/formal_cells.sv"
MACROS = ROOT / "tests/cases/formal_macros.sv"
BOXES = ROOT / "tests/cases/formal_boxes.sv"
GATE = "sky130_fd_sc_hd__sdlclkp_4"
MACRO_PREFIX = "sky130_sram_"


def fail(message):
    print(f"prove-mutants: {message}", file=sys.stderr)
    sys.exit(2)


def run(command, log, cwd, timeout=None):
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


# survivors from sign-off's mutant folders
def read_survivors(folders):
    survivors = []
    for folder in folders:
        table = Path(folder) / "mutants" / "mutants.csv"
        if not table.is_file():
            fail(f"{table} is missing")
        with open(table, newline="") as handle:
            rows = list(csv.DictReader(handle))
        if not rows or "verdict" not in rows[0]:
            fail(f"{table} has no verdict column")
        for row in rows:
            if row["verdict"] == "survived":
                survivors.append({"folder": str(folder), "number": int(row["number"]), "change": row["change"]})
    return survivors


# line numbers move with every edit, so a change is matched without them
def without_lines(change):
    return re.sub(r"(\.sv):\d+:", r"\1:", change)


# gate copy: every egret module renamed, then the entry's edits
def rename_modules(text):
    return re.sub(r"\b(egret_(?!pkg\b)\w+)\b", r"\1_mutant", text)


def apply_edits(text, edits, name):
    for edit in edits:
        count = text.count(edit["old"])
        expected = edit.get("count", 1)
        if count != expected:
            fail(f"{name}: '{edit['old']}' found {count} times, expected {expected}")
        text = text.replace(edit["old"], edit["new"])
    return text


def source_text(path, revision):
    if revision is None:
        return (ROOT / path).read_text()
    result = subprocess.run(["git", "show", f"{revision}:{path}"], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{path} is not in {revision}")
    return result.stdout


def write_copies(entry, design, folder, revision):
    gold = []
    gate = []
    for source in design["files"]:
        text = source_text(source, revision)
        gold_path = folder / "gold" / Path(source).name
        gold_path.parent.mkdir(parents=True, exist_ok=True)
        gold_path.write_text(text)
        gold.append(gold_path)
        edits = [edit for edit in entry.get("edit", []) if edit["file"] == source]
        mutated = apply_edits(text, edits, entry["name"])
        gate_path = folder / "gate" / Path(source).name
        gate_path.parent.mkdir(parents=True, exist_ok=True)
        gate_path.write_text(rename_modules(mutated))
        gate.append(gate_path)
    for clone in entry.get("clone", []):
        text = source_text(clone["file"], revision)
        text = text.replace(f"module {clone['module']} ", f"module {clone['name']} ", 1)
        text = apply_edits(text, clone.get("edit", []), entry["name"])
        path = folder / "gate" / f"{clone['name']}.sv"
        path.write_text(rename_modules(text))
        gate.append(path)
    known = {edit["file"] for edit in entry.get("edit", [])}
    missing = known - set(design["files"])
    if missing:
        fail(f"{entry['name']}: edits name files outside the design: {sorted(missing)}")
    return gold, gate


# a flip-flop behind a clock gate becomes one with an enable on the ungated clock
def ungate(module, name):
    cells = module["cells"]
    nets = module.setdefault("netnames", {})
    next_bit = 1 + max([bit for net in nets.values() for bit in net["bits"] if isinstance(bit, int)] + [1])
    gates = {}
    for cell_name, cell in list(cells.items()):
        if cell["type"] != GATE:
            continue
        connections = cell["connections"]
        enable = next_bit
        next_bit += 1
        cells[f"{cell_name}$enable"] = {
            "hide_name": 1, "type": "$or", "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": connections["GATE"], "B": connections["SCE"], "Y": [enable]},
        }
        gates[connections["GCLK"][0]] = (connections["CLK"][0], enable)
        del cells[cell_name]
    for cell_name, cell in list(cells.items()):
        connections = cell["connections"]
        clock = connections.get("CLK")
        if not clock or not isinstance(clock[0], int) or clock[0] not in gates:
            continue
        source, enable = gates[clock[0]]
        kind = cell["type"]
        parameters = cell["parameters"]
        if kind in ("$dff", "$adff"):
            cell["type"] = "$dffe" if kind == "$dff" else "$adffe"
            parameters["EN_POLARITY"] = 1
            connections["EN"] = [enable]
            cell["port_directions"]["EN"] = "input"
        elif kind in ("$dffe", "$adffe"):
            both = next_bit
            next_bit += 1
            polarity = int(str(parameters.get("EN_POLARITY", 1)), 2) if isinstance(parameters.get("EN_POLARITY"), str) else int(parameters.get("EN_POLARITY", 1))
            cells[f"{cell_name}$enable"] = {
                "hide_name": 1, "type": "$and" if polarity else "$or",
                "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": connections["EN"], "B": [enable] if polarity else [enable + 0], "Y": [both]},
            }
            if not polarity:
                inverted = next_bit
                next_bit += 1
                cells[f"{cell_name}$enable_n"] = {
                    "hide_name": 1, "type": "$not", "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                    "attributes": {}, "port_directions": {"A": "input", "Y": "output"},
                    "connections": {"A": [enable], "Y": [inverted]},
                }
                cells[f"{cell_name}$enable"]["connections"]["B"] = [inverted]
            connections["EN"] = [both]
        elif kind == "$memwr_v2":
            width = len(connections["EN"])
            both = list(range(next_bit, next_bit + width))
            next_bit += width
            cells[f"{cell_name}$enable"] = {
                "hide_name": 1, "type": "$and",
                "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": width},
                "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": connections["EN"], "B": [enable] * width, "Y": both},
            }
            connections["EN"] = both
        else:
            fail(f"{name}: {cell_name} ({kind}) runs on a gated clock and has no rule here")
        connections["CLK"] = [source]
    leftover = [cell_name for cell_name, cell in cells.items()
                if any(isinstance(bit, int) and bit in gates for bits in cell["connections"].values() for bit in bits)]
    if leftover:
        fail(f"{name}: gated clocks still reach {leftover[:5]}")
    return next_bit


# macros cut at their pins: outputs become inputs of the unit, inputs become outputs
def cut_macros(module, next_bit, kept, name):
    cells = module["cells"]
    ports = module["ports"]
    macros = []
    missing = [cell for cell in kept if cell not in cells]
    if missing:
        fail(f"{name}: no macro {missing} to keep as a model")
    for cell_name, cell in list(cells.items()):
        if not cell["type"].startswith(MACRO_PREFIX) or cell_name in kept:
            continue
        label = re.sub(r"[^A-Za-z0-9]+", "_", cell_name).strip("_")
        pins = {}
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"][pin]
            port = f"macro__{label}__{pin}"
            if direction == "output":
                ports[port] = {"direction": "input", "bits": bits}
            else:
                fresh = []
                for bit in bits:
                    if isinstance(bit, int):
                        fresh.append(bit)
                    else:
                        cells[f"{port}$const{next_bit}"] = {
                            "hide_name": 1, "type": "$pos", "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                            "attributes": {}, "port_directions": {"A": "input", "Y": "output"},
                            "connections": {"A": [bit], "Y": [next_bit]},
                        }
                        fresh.append(next_bit)
                        next_bit += 1
                ports[port] = {"direction": "output", "bits": fresh}
            module["netnames"][port] = {"hide_name": 0, "bits": ports[port]["bits"], "attributes": {}}
            pins[pin] = port
        macros.append({"cell": cell_name, "type": cell["type"], "pins": pins})
        del cells[cell_name]
    return macros


def prepare_unit(entry, files, top, folder, label):
    macros_mode = entry.get("macros", "pins")
    library = [CELLS, MACROS if macros_mode == "model" else BOXES]
    raw = folder / f"{label}_read.json"
    script = (f"read_slang --empty-blackboxes --ignore-assertions {' '.join(str(path) for path in files + library)} --top {top}; "
              f"hierarchy -top {top}; proc; flatten; opt_clean; write_json {raw}")
    code = run(["yosys", "-q", "-p", script], folder / f"{label}_read.log", folder)
    if code != 0:
        fail(f"{entry['name']}: reading the {label} copy failed, see {folder / (label + '_read.log')}")
    netlist = json.loads(raw.read_text())
    module = netlist["modules"][top]
    next_bit = ungate(module, entry["name"])
    macros = cut_macros(module, next_bit, entry.get("models", []), entry["name"]) if macros_mode == "pins" else []
    for name in list(netlist["modules"]):
        if name != top:
            del netlist["modules"][name]
    rewritten = folder / f"{label}.json"
    rewritten.write_text(json.dumps(netlist))
    verilog = folder / f"{label}.v"
    script = f"read_json {rewritten}; hierarchy -top {top}; opt_clean; bwmuxmap; write_verilog -noattr {verilog}"
    code = run(["yosys", "-q", "-p", script], folder / f"{label}_write.log", folder)
    if code != 0:
        fail(f"{entry['name']}: writing the {label} copy failed")
    ports = {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}
    return verilog, ports, macros


def vector(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def write_miter(entry, top, ports, gate_ports, macros, folder):
    if ports != gate_ports:
        fail(f"{entry['name']}: the two copies have different ports")
    clock = entry.get("clock", "clock")
    reset = entry.get("reset", "reset_n" if "reset_n" in ports else None)
    ties = entry.get("tie", {})
    driven = set(entry.get("driven", [])) | set(ties)
    compare = entry.get("compare")
    inputs = [name for name, (direction, _) in ports.items() if direction == "input"]
    outputs = [name for name, (direction, _) in ports.items() if direction == "output"]
    if clock != "global" and clock not in inputs:
        fail(f"{entry['name']}: {top} has no clock input {clock}")
    def widths(text):
        return re.sub(r"\$\{width:(\w+)\}", lambda found: str(ports[found.group(1)][1]), text)

    ties = {name: widths(value) for name, value in ties.items()}
    lines = ["module mutant_miter ("]
    top_inputs = [name for name in inputs if name not in driven]
    declarations = ["  output bad"] + [f"  input {vector(ports[name][1])}{name}" for name in top_inputs]
    declarations += [f"  input {vector(int(widths(str(width))))}{name}" for name, width in entry.get("inputs", {}).items()]
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("  reg first = 1'b1;")
    if clock == "global":
        lines.append("  always @($global_clock) first <= 1'b0;")
    else:
        lines.append(f"  always @(posedge {clock}) first <= 1'b0;")
    for name in sorted(driven):
        if name not in inputs:
            fail(f"{entry['name']}: {name} is not an input of {top}")
        lines.append(f"  wire {vector(ports[name][1])}{name};")
    if reset:
        lines.append(f"  wire unit_{reset} = {reset} && !first;")
    for name in outputs:
        lines.append(f"  wire {vector(ports[name][1])}gold_{name};")
        lines.append(f"  wire {vector(ports[name][1])}gate_{name};")
    lines.extend(widths(entry.get("environment", "")).splitlines())
    for name, value in ties.items():
        lines.append(f"  assign {name} = {value};")
    for copy, module in (("gold", top), ("gate", top + "_mutant")):
        connections = []
        for name in inputs:
            signal = f"unit_{name}" if name == reset else name
            connections.append(f"    .{name}({signal})")
        for name in outputs:
            connections.append(f"    .{name}({copy}_{name})")
        lines.append(f"  {module} {copy} (\n" + ",\n".join(connections) + "\n  );")
    checked = []
    lines.append("  always @* begin")
    macro_ports = {port for macro in macros for port in macro["pins"].values()}
    for name in outputs:
        if name in macro_ports:
            continue
        if compare is not None and name not in compare:
            continue
        if name in entry.get("skip", []):
            continue
        lines.append(f"    assert (gold_{name} == gate_{name});")
        checked.append(name)
    for macro in macros:
        pins = {pin: (f"gold_{port}", f"gate_{port}") for pin, port in macro["pins"].items()}
        csb0, web0, addr0, din0, wmask0 = (pins[pin] for pin in ("csb0", "web0", "addr0", "din0", "wmask0"))
        csb1, addr1 = pins["csb1"], pins["addr1"]
        if entry.get("pins") == "writes":
            # Reads may differ in time: equal writes keep equal contents, and a
            # read data word shared by both copies is then right whenever both
            # read the same word, and free where only one of them reads.
            lines.append(f"    assert ((!{csb0[0]} && !{web0[0]}) == (!{csb0[1]} && !{web0[1]}));")
            lines.append(f"    if (!{csb0[0]} && !{web0[0]}) assert ({addr0[0]} == {addr0[1]} && {din0[0]} == {din0[1]} && {wmask0[0]} == {wmask0[1]});")
            lines.append(f"    if (!{csb0[0]} && {web0[0]} && !{csb0[1]} && {web0[1]}) assert ({addr0[0]} == {addr0[1]});")
            lines.append(f"    if (!{csb1[0]} && !{csb1[1]}) assert ({addr1[0]} == {addr1[1]});")
        else:
            lines.append(f"    assert ({csb0[0]} == {csb0[1]});")
            lines.append(f"    assert ({csb1[0]} == {csb1[1]});")
            lines.append(f"    if (!{csb0[0]}) assert ({web0[0]} == {web0[1]} && {addr0[0]} == {addr0[1]});")
            lines.append(f"    if (!{csb0[0]} && !{web0[0]}) assert ({din0[0]} == {din0[1]} && {wmask0[0]} == {wmask0[1]});")
            lines.append(f"    if (!{csb1[0]}) assert ({addr1[0]} == {addr1[1]});")
        pins = macro["pins"]
        for pin in ("clk0", "clk1"):
            lines.append(f"    assert (gold_{pins[pin]} == {clock} && gate_{pins[pin]} == {clock});")
    lines.extend(widths(entry.get("assertions", "")).splitlines())
    lines.append("  end")
    terms = []
    for line in lines:
        found = re.match(r"\s*(?:if \((.*)\) )?assert \((.*)\);$", line)
        if found:
            guard, claim = found.groups()
            terms.append(f"(({guard}) && !({claim}))" if guard else f"!({claim})")
    lines.append("  assign bad = " + "\n    || ".join(terms) + ";")
    lines.append("endmodule")
    miter = folder / "miter.v"
    miter.write_text("\n".join(lines) + "\n")
    if compare is not None and set(compare) - set(checked):
        fail(f"{entry['name']}: compare names unknown outputs {sorted(set(compare) - set(checked))}")
    return miter, checked


def write_sby(entry, files, folder):
    engine = entry.get("engine")
    timeout = int(entry.get("timeout", 900))
    if engine == "pdr":
        options = "mode prove\n"
        engines = "abc pdr\n"
    elif engine.startswith("bmc"):
        options = f"mode bmc\ndepth {int(engine.split()[1])}\n"
        engines = "smtbmc z3\n"
    elif engine == "induction":
        options = f"mode prove\ndepth {int(entry.get('depth', 20))}\n"
        engines = "smtbmc z3\n"
    else:
        fail(f"{entry['name']}: unknown engine {engine}")
    memory = "memory_map\nopt -fast\n" if entry.get("macros", "pins") == "model" else ""
    text = (f"[options]\n{options}timeout {timeout}\n"
            f"[engines]\n{engines}"
            f"[script]\nread_verilog -formal {' '.join(path.name for path in files)}\n"
            f"prep -top mutant_miter\n{memory}setundef -zero -init\n"
            f"[files]\n" + "\n".join(str(path) for path in files) + "\n")
    path = folder / "proof.sby"
    path.write_text(text)
    return path


# Sequential equivalence in ABC: register correspondence, then induction and
# interpolation on what is left. The miter's single output is its mismatch.
def abc_prove(entry, files, folder):
    timeout = int(entry.get("timeout", 900))
    memory = "memory_map; opt -fast; "
    models = f"read_verilog -sv {MACROS}; " if entry.get("models") else ""
    clocks = "clk2fflogic; " if entry.get("clock") == "global" else "async2sync; "
    script = (f"{models}read_verilog -formal {' '.join(path.name for path in files)}; prep -top mutant_miter; flatten; "
              f"chformal -remove; {clocks}{memory}opt -fast; setundef -zero -init; techmap; opt -fast; "
              f"dffunmap; aigmap; opt_clean; stat; write_aiger -zinit -miter miter.aig")
    code = run(["yosys", "-p", script], folder / "aiger.log", folder)
    if code != 0:
        return {"status": "ERROR", "detail": "no AIGER"}
    header = (folder / "miter.aig").read_bytes().split(b"\n", 1)[0].decode()
    code = run(["yosys-abc", "-c", f"read_aiger miter.aig; print_stats; {entry.get('abc', 'dprove')} -v; write_status status.txt"],
               folder / "abc.log", folder, timeout=timeout)
    if code is None:
        return {"status": "TIMEOUT", "detail": header}
    status = (folder / "status.txt").read_text() if (folder / "status.txt").is_file() else ""
    log = (folder / "abc.log").read_text()
    if status.startswith("snl_UNSAT"):
        result = "PASS"
    elif status.startswith("snl_SAT"):
        result = "FAIL"
    else:
        result = "UNKNOWN"
    frame = re.findall(r"asserted in frame (\d+)", log)
    reached = re.findall(r"Reached timeout \(\d+ seconds\) in frame (\d+)", log)
    detail = f"{header}; reachability to frame {reached[-1]}" if reached and result == "UNKNOWN" else header
    if result == "UNKNOWN" and "bound" in entry:
        code = run(["yosys-abc", "-c", f"read_aiger miter.aig; {entry['bound']} -v"], folder / "bound.log", folder,
                   timeout=timeout)
        bound = (folder / "bound.log").read_text()
        if "was asserted in frame" in bound:
            result = "FAIL"
            frame = re.findall(r"asserted in frame (\d+)", bound)
        else:
            depth = re.findall(r"No output asserted in (\d+) frames", bound)
            detail += f"; no difference in {depth[-1]} cycles" if depth else "; bound not reached"
    return {"status": result, "detail": detail, "step": frame[-1] if frame else ""}


def sby_prove(entry, files, folder):
    sby = write_sby(entry, files, folder)
    code = run(["sby", "-f", sby.name], folder / "sby.log", folder, timeout=int(entry.get("timeout", 900)) + 120)
    status_file = folder / "proof" / "status"
    status = status_file.read_text().split()[0] if status_file.is_file() else "ERROR"
    if code is None:
        status = "TIMEOUT"
    log = (folder / "sby.log").read_text()
    depth = re.findall(r"(?:Checking assertions in step|Reached|failed assertion.*step) (\d+)", log)
    return {"status": status, "detail": "", "step": depth[-1] if depth else ""}


def prove(entry, design, out, revision):
    if "open" in entry:
        return {"status": "NONE", "step": "", "seconds": "", "outputs": 0, "macros": 0, "detail": entry["open"], "folder": ""}
    folder = out / entry["name"]
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    top = entry["unit"]
    gold_files, gate_files = write_copies(entry, design, folder, revision)
    gold, ports, macros = prepare_unit(entry, gold_files, top, folder, "gold")
    gate, gate_ports, _ = prepare_unit(entry, gate_files, top + "_mutant", folder, "gate")
    miter, checked = write_miter(entry, top, ports, gate_ports, macros, folder)
    start = time.monotonic()
    if entry.get("engine", "abc") == "abc":
        result = abc_prove(entry, [gold, gate, miter], folder)
    else:
        result = sby_prove(entry, [gold, gate, miter], folder)
    result.setdefault("step", "")
    result.update({"seconds": f"{time.monotonic() - start:.0f}", "outputs": len(checked),
                   "macros": len(macros), "folder": str(folder)})
    return result


def verdict(entry, result):
    expected = entry.get("expect", "equal")
    engine = entry.get("engine", "abc")
    if expected == "differs":
        return "caught" if result["status"] == "FAIL" else "missed"
    if result["status"] == "PASS":
        return "bounded" if engine.startswith("bmc") else "proved"
    if result["status"] == "NONE":
        return "argued"
    return "open"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", action="append", default=[], help="sign-off output folder with mutants/")
    parser.add_argument("--out", default="build/mutants_proof/proofs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", action="append", default=[], help="entry name")
    parser.add_argument("--all", action="store_true", help="every entry of the table, drawn or not")
    parser.add_argument("--revision", default="HEAD", help="commit whose RTL is proved; 'worktree' for the files as they are")
    arguments = parser.parse_args()

    revision = None if arguments.revision == "worktree" else arguments.revision
    if revision is not None:
        found = subprocess.run(["git", "rev-parse", "--short", revision], cwd=ROOT, capture_output=True, text=True)
        if found.returncode != 0:
            fail(f"no commit {revision}")
        revision = found.stdout.strip()
        print(f"prove-mutants: RTL of commit {revision}")
    design = json.loads(source_text("design.json", revision))
    table = tomllib.loads(TABLE.read_text())
    for entry in table.get("survivor", []) + table.get("check", []):
        if "use" in entry:
            for key, value in table["environments"][entry["use"]].items():
                entry.setdefault(key, value)
    entries = table.get("survivor", []) + table.get("check", [])
    names = [entry["name"] for entry in entries]
    if len(set(names)) != len(names):
        fail("entry names repeat")

    survivors = read_survivors(arguments.signoff)
    by_change = {without_lines(entry["change"]): entry for entry in table.get("survivor", [])}
    chosen = []
    unmatched = []
    for survivor in survivors:
        entry = by_change.get(without_lines(survivor["change"]))
        if entry is None:
            unmatched.append(survivor)
        elif entry not in chosen:
            chosen.append(entry)
    chosen += table.get("check", [])
    if arguments.all:
        chosen = list(entries)
    if arguments.only:
        chosen = [entry for entry in entries if entry["name"] in arguments.only]
        unmatched = []
        if not chosen:
            fail(f"no entry named {arguments.only}")

    out = (ROOT / arguments.out).resolve() / (revision or "worktree")
    out.mkdir(parents=True, exist_ok=True)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(prove, entry, design, out, revision): entry for entry in chosen}
        for future in concurrent.futures.as_completed(futures):
            entry = futures[future]
            try:
                results[entry["name"]] = future.result()
            except SystemExit:
                results[entry["name"]] = {"status": "ERROR", "seconds": "", "outputs": 0, "macros": 0, "step": "",
                                          "detail": "", "folder": ""}

    bad = 0
    rows = []
    for entry in chosen:
        result = results[entry["name"]]
        outcome = verdict(entry, result)
        if outcome in ("open", "missed", "argued"):
            bad += 1
        rows.append((entry["name"], entry.get("unit", ""), entry.get("engine", "abc"), result["status"], outcome,
                     result["seconds"], result["step"], result.get("detail", "")))
        print(f"{entry['name']:<24} {entry.get('unit', ''):<22} {entry.get('engine', 'abc'):<10} "
              f"{result['status']:<8} {outcome:<8} {result['seconds']:>6} s  {result.get('detail', '')}")
    for survivor in unmatched:
        bad += 1
        print(f"no entry: {Path(survivor['folder']).name} #{survivor['number']}: {survivor['change']}")
    with open(out / "results.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["name", "unit", "engine", "status", "outcome", "seconds", "step", "detail"])
        writer.writerows(rows)
    proved = sum(1 for row in rows if row[4] == "proved")
    print(f"prove-mutants: {proved} proved, {bad} open or missed, {len(unmatched)} without an entry")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
