#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import time

root = pathlib.Path(__file__).resolve().parent.parent

# each proof compares a block with a copy that carries one mutation. the copy
# is made from rtl/ by exact text substitutions, and every substitution must
# match exactly once. outputs listed in "qualified" are compared only while
# the named output of the original block is high. assertions in the rtl are
# assumed unless "assertions" is "drop". "expect" is the verdict that the proof
# must reach, so a visible mutation checks the method itself.
transpose_rs_first = {
    "rtu_transpose_buffer.sv": [
        ("      rs_first <= odd_first;\n", ""),
        ("      rs_job_last <= odd_job_last;\n    end\n",
         "      rs_job_last <= odd_job_last;\n    end\n\n    if (!emit)\n      rs_first <= odd_first;\n"),
    ],
}

drain_upper_gate = "    .enable    (advance & normalize_valid & normalize_upper),\n"


def drain_lane(lane, enable):
    return {
        "rtu_drain.sv": [
            ("module rtu_drain (\n", "module rtu_drain #(\n  parameter bit MUTATE = 1'b0\n) (\n"),
            (drain_upper_gate, f"    .enable    ({enable}),\n"),
        ],
        "rtu_accumulator.sv": [
            ("    rtu_drain u_drain (\n", f"    rtu_drain #(\n      .MUTATE (lane == {lane})\n    ) u_drain (\n"),
        ],
    }


drain_lane4 = drain_lane(4, "(MUTATE ? 1'b1 : advance & normalize_valid) & normalize_upper")
drain_lane0 = drain_lane(0, "(MUTATE ? 1'b1 : advance) & normalize_valid & normalize_upper")

# the inverted value of group_last, written as the inverse of every assignment,
# including the implicit hold of a tick that assigns nothing
read_group_last = {
    "rtu_read_ctrl.sv": [
        ("      group_last <= head_rows <= {9'd0, load_span};\n",
         "      group_last <= !(head_rows <= {9'd0, load_span});\n"),
        ("      segment_first <= segment_one;\n    end\n    else begin\n",
         "      segment_first <= segment_one;\n      group_last <= !group_last;\n    end\n    else begin\n"),
        ("      part <= part_done ? 2'd0 : part + 2'd1;\n",
         "      part <= part_done ? 2'd0 : part + 2'd1;\n      group_last <= !group_last;\n"),
        ("        group_last <= ahead_group_last;\n", "        group_last <= !ahead_group_last;\n"),
    ],
}

# in g_bank[6] only, read_request ignores reset and keeps its functional next value
bank_read_request = {
    "rtu_bank.sv": [
        ("      read_request <= 1'b0;\n", "      if (advance)\n        read_request <= read_enable;\n"),
    ],
}

# in the last cycle of a reset the read side advances and issues no read
bank_reset_end = """  logic reset_end_open;

  always @(posedge clk)
    reset_end_open <= reset & (!advance | read_enable);

  always @* assume (!reset_end_open || reset);
"""

# the assumption checked where reset, advance and read_enable are made: the core reset
# sequence, the egress and the read controller wired as in nashira_rtu, every other input
# free. the check starts once rst_n has been sampled low for four cycles, so that the
# synchronizer holds no pulse from the arbitrary state before
def reset_end_harness(pulse):
    lines = ["module miter (", "  input logic clk,", "  input logic rst_n", ");", ""]
    lines += [f"  (* anyseq *) logic {width}{name};" for width, name in (
        ("", "direct_valid"), ("[511:0] ", "direct_row"), ("", "direct_job_last"),
        ("", "pack_valid"), ("[511:0] ", "pack_row"), ("", "pack_job_last"),
        ("", "accum_valid"), ("[511:0] ", "accum_row"), ("", "accum_job_last"), ("", "out_ready"),
        ("", "head_valid"), ("[1:0] ", "head_op"), ("", "head_transpose"), ("[2:0] ", "head_stride"),
        ("[15:0] ", "head_rows"), ("[15:0] ", "head_segment"), ("[6:0] ", "head_point"),
        ("[9:0] ", "stored_rows"), ("", "buffer_active"), ("", "downstream_active"))]
    lines += ["  logic port_reset;", "  logic ctrl_reset;", "  logic [7:0] advance;", "  logic [7:0] bank_read_enable;", "",
              "  rtu_reset u_core_reset (.clk (clk), .reset_n (rst_n), .port_reset (port_reset), .ctrl_reset (ctrl_reset), .mute ());",
              "",
              "  rtu_egress u_egress (.clk (clk), .scan_en (1'b0), .port_reset (port_reset), .ctrl_reset (ctrl_reset),",
              "    .direct_valid (direct_valid), .direct_row (direct_row), .direct_job_last (direct_job_last),",
              "    .pack_valid (pack_valid), .pack_row (pack_row), .pack_job_last (pack_job_last),",
              "    .accum_valid (accum_valid), .accum_row (accum_row), .accum_job_last (accum_job_last),",
              "    .out_valid (), .out_ready (out_ready), .out_data (), .advance (advance), .job_done ());",
              "",
              "  rtu_read_ctrl u_read_ctrl (.clk (clk), .scan_en (1'b0), .reset (ctrl_reset), .advance (advance[0]),",
              "    .head_valid (head_valid), .head_op (head_op), .head_transpose (head_transpose), .head_stride (head_stride),",
              "    .head_rows (head_rows), .head_segment (head_segment), .head_point (head_point), .pop (),",
              "    .stored_rows (stored_rows), .release_valid (), .release_rows (),",
              "    .buffer_active (buffer_active), .downstream_active (downstream_active),",
              "    .bank_read_enable (bank_read_enable), .bank_read_address (), .network_setting_enable (), .network_valid (),",
              "    .network_tag (), .network_enable (), .buffer_valid (), .buffer_tile (), .buffer_half (), .buffer_emit (),",
              "    .buffer_paced (), .buffer_slot_enable (), .buffer_path (), .buffer_point (), .buffer_first (),",
              "    .buffer_close (), .buffer_job_last ());",
              "",
              "  reg [2:0] age = 3'd0;",
              "  reg [1:0] sampled = 2'b00;",
              "  reg reset_end_open;",
              "",
              "  always @(posedge clk) begin",
              "    if (age != 3'd7)",
              "      age <= age + 3'd1;",
              "    sampled <= {sampled[0], rst_n};",
              "    reset_end_open <= ctrl_reset & (!advance[1] | !advance[2] | (bank_read_enable != 8'd0));",
              "  end",
              "",
              "  always @* begin",
              "    if (age < 3'd4)",
              "      assume (!rst_n);"]
    if not pulse:
        lines += ["    // rst_n is never sampled low in one cycle alone", "    assume (!(sampled == 2'b10 && rst_n));"]
    lines += ["    if (age >= 3'd5)", "      assert (!reset_end_open || ctrl_reset);", "  end", "", "endmodule", ""]
    return "\n".join(lines)


scorr_pdr = "abc &get; &scorr; &put; pdr"

proofs = {
    "transpose_rs_first": {
        "top": "rtu_transpose_buffer", "edits": transpose_rs_first,
        "qualified": {"rs_first": "rs_valid"}, "expect": "pass",
    },
    "transpose_rs_first_strict": {
        "top": "rtu_transpose_buffer", "edits": transpose_rs_first,
        "qualified": {}, "expect": "fail",
    },
    "transpose_visible": {
        "top": "rtu_transpose_buffer",
        "edits": {"rtu_transpose_buffer.sv": [("      rs_first <= in_first[0];\n", "      rs_first <= in_first[1];\n")]},
        "qualified": {"rs_first": "rs_valid"}, "expect": "fail",
    },
    "drain_lane4": {
        "top": "rtu_accumulator", "edits": drain_lane4,
        "qualified": {"out_row": "out_valid"}, "expect": "pass",
    },
    "drain_lane4_strict": {
        "top": "rtu_accumulator", "edits": drain_lane4,
        "qualified": {}, "expect": "fail",
    },
    "drain_lane4_unspaced": {
        "top": "rtu_accumulator", "edits": drain_lane4, "assertions": "drop",
        "qualified": {"out_row": "out_valid"}, "expect": "fail",
    },
    "drain_lane0": {
        "top": "rtu_accumulator", "edits": drain_lane0,
        "qualified": {"out_row": "out_valid"}, "expect": "pass",
    },
    "drain_lane0_unspaced": {
        "top": "rtu_accumulator", "edits": drain_lane0, "assertions": "drop",
        "qualified": {"out_row": "out_valid"}, "expect": "fail",
    },
    "drain_lane0_strict": {
        "top": "rtu_accumulator", "edits": drain_lane0,
        "qualified": {}, "expect": "fail",
    },
    "drain_visible": {
        "top": "rtu_accumulator", "edits": drain_lane(4, "MUTATE ? normalize_valid : advance & normalize_valid & normalize_upper"),
        "qualified": {"out_row": "out_valid"}, "expect": "fail",
    },
    "read_group_last": {
        "top": "rtu_read_ctrl", "edits": read_group_last,
        "qualified": {}, "expect": "pass",
        "engines": ["smtbmc yices", scorr_pdr], "depth": 4,
        # every other flop equal, and in a tile job group_last inverted after an even number of steps
        "differ": ["group_last"],
        "lemmas": [
            "!original.active || original.final_part != 2'd2",
            "!original.active || original.part <= original.final_part",
            "!original.active || !original.tile"
            " || (mutant.group_last == (original.group_last ^ !(original.final_part == 2'd0 ? original.half : original.part[0])))",
        ],
    },
    "bank_read_request": {
        "top": "rtu_bank", "edits": bank_read_request, "models": ["fakeregfile_128x64.v"],
        "assertions": "drop", "assume": bank_reset_end,
        "qualified": {}, "expect": "pass",
    },
    "bank_read_request_strict": {
        "top": "rtu_bank", "edits": bank_read_request, "models": ["fakeregfile_128x64.v"],
        "assertions": "drop",
        "qualified": {}, "expect": "fail",
    },
    "bank_visible": {
        "top": "rtu_bank", "models": ["fakeregfile_128x64.v"],
        "edits": {"rtu_bank.sv": [bank_read_request["rtu_bank.sv"][0],
                                  ("      read_done <= 1'b0;\n", "      if (advance)\n        read_done <= read_request;\n")]},
        "assertions": "drop", "assume": bank_reset_end,
        "qualified": {}, "expect": "fail",
    },
    "bank_reset_end": {
        "top": "rtu_reset, rtu_egress, rtu_read_ctrl", "harness": reset_end_harness(False),
        "assertions": "drop", "expect": "pass",
    },
    "bank_reset_end_pulse": {
        "top": "rtu_reset, rtu_egress, rtu_read_ctrl", "harness": reset_end_harness(True),
        "assertions": "drop", "expect": "fail",
    },
    "read_visible": {
        "top": "rtu_read_ctrl",
        "edits": {"rtu_read_ctrl.sv": [read_group_last["rtu_read_ctrl.sv"][0]]},
        "qualified": {}, "expect": "fail",
    },
}

gate_model = """module rtu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // the gated clock becomes the enable of the flops behind it
  assign gated_clk = enable | scan_en;

endmodule
"""

flop_types = ("$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
              "$aldff", "$aldffe", "$dlatch", "$adlatch", "$dlatchsr", "$ff", "$anyinit", "$mem", "$mem_v2")


def fail(message):
    print(f"FAIL mutant_proofs: {message}")
    sys.exit(1)


def mutated_copies(proof, folder):
    copies = {}
    for name, edits in proof["edits"].items():
        text = (root / "rtl" / name).read_text()
        module = re.search(r"^module (\w+)", text, re.M).group(1)
        for old, new in edits:
            count = text.count(old)
            if count != 1:
                fail(f"{name}: expected text found {count} times: {old!r}")
            text = text.replace(old, new)
        text = text.replace(f"module {module} ", f"module {module}_mutant ", 1)
        copies[module] = text
    for module, text in copies.items():
        for other in copies:
            text = re.sub(rf"^(\s+){other} ", rf"\1{other}_mutant ", text, flags=re.M)
        (folder / f"{module}_mutant.sv").write_text(text)
    return sorted(folder / f"{module}_mutant.sv" for module in copies)


def ports(top):
    text = (root / "rtl" / f"{top}.sv").read_text()
    header = text[:text.index(");")]
    found = re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header, re.M)
    return [(direction, width or "", name) for direction, width, name in found]


def miter(proof, folder):
    top = proof["top"]
    port_list = ports(top)
    inputs = [port for port in port_list if port[0] == "input"]
    outputs = [port for port in port_list if port[0] == "output"]
    lines = ["module miter ("]
    lines += [f"  input logic {width} {name}," for _, width, name in inputs]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]
    for _, width, name in outputs:
        lines.append(f"  logic {width} original_{name};")
        lines.append(f"  logic {width} mutant_{name};")
    for instance, module in (("original", top), ("mutant", f"{top}_mutant")):
        connections = [f"    .{name} ({name})" for _, _, name in inputs]
        connections += [f"    .{name} ({instance}_{name})" for _, _, name in outputs]
        lines += ["", f"  {module} {instance} (", ",\n".join(connections), "  );"]
    names = [name for _, _, name in inputs]
    lines += ["", "  // functional mode, reset in the first cycle"]
    if "reset" in names:
        lines.append("  initial assume (reset);")
    if "assume" in proof:
        lines += ["", proof["assume"].rstrip("\n")]
    lines += ["", "  always @* begin"]
    if "scan_en" in names:
        lines.append("    assume (!scan_en);")
    for _, _, name in outputs:
        condition = f"original_{name} == mutant_{name}"
        if name in proof["qualified"]:
            condition = f"!original_{proof['qualified'][name]} || {condition}"
        lines.append(f"    assert ({condition});")
    lines += ["  end", "", "endmodule", ""]
    (folder / "miter.sv").write_text("\n".join(lines))


def flop_enables(text, proof):
    # every flop on a gated clock is put on the one clock with that gate as its enable,
    # and each flop of the mutated copy starts from the state of its original
    module = re.search(r"^module \\miter$.*?^end$", text, re.M | re.S)
    body = module.group(0)
    cells = {}
    for match in re.finditer(r"^  cell (\S+) (\S+)\n(.*?)^  end\n", body, re.M | re.S):
        cell_type, name, content = match.groups()
        if cell_type in flop_types:
            if cell_type != "$dff":
                fail(f"unexpected storage cell {cell_type} {name}")
            cells[name] = match
    gated = 0
    replacements = {}
    for name, match in cells.items():
        content = match.group(3)
        clock = re.search(r"^    connect \\CLK (.+)$", content, re.M).group(1)
        if clock != "\\clk":
            content = content.replace(f"    connect \\CLK {clock}\n",
                                      f"    connect \\CLK \\clk\n    connect \\EN {clock}\n")
            content = "    parameter \\EN_POLARITY 1\n" + content
            gated += 1
            replacements[name] = ("$dffe", content)
        else:
            replacements[name] = ("$dff", content)
    wires = []
    extra = ["  cell $initstate $pair$initstate\n    connect \\Y $pair$first\n  end\n"]
    wires.append("  wire $pair$first\n")
    # the words of a mapped memory carry a number of their own in each copy
    twins = {}
    for name in replacements:
        if name.startswith("$flatten\\original."):
            key = re.sub(r"(\$memory\\.*)\$\d+$", r"\1", name.replace("$flatten\\original.", "", 1))
            if key in twins:
                fail(f"two original flops named {key}")
            twins[key] = name
    matched = set()
    pairs = 0
    checks = 0
    for name in list(replacements):
        if not name.startswith("$flatten\\mutant."):
            continue
        partner = twins.get(re.sub(r"(\$memory\\.*)\$\d+$", r"\1", name.replace("$flatten\\mutant.", "", 1)))
        if partner is None or partner in matched:
            fail(f"no original flop for {name}")
        matched.add(partner)
        cell_type, content = replacements[name]
        width = re.search(r"parameter \\WIDTH (\d+)", content).group(1)
        partner_width = re.search(r"parameter \\WIDTH (\d+)", replacements[partner][1]).group(1)
        if width != partner_width:
            fail(f"width differs between {name} and {partner}")
        state = re.search(r"^    connect \\Q (.+)$", content, re.M).group(1)
        partner_state = re.search(r"^    connect \\Q (.+)$", replacements[partner][1], re.M).group(1)
        fresh = f"$pair$state{pairs}"
        wires.append(f"  wire width {width} {fresh}\n")
        content = content.replace(f"    connect \\Q {state}\n", f"    connect \\Q {fresh}\n")
        if cell_type == "$dffe":
            # the held value must be the one seen in the first cycle, so the enable becomes a mux
            enable = re.search(r"^    connect \\EN (.+)$", content, re.M).group(1)
            data = re.search(r"^    connect \\D (.+)$", content, re.M).group(1)
            content = content.replace("    parameter \\EN_POLARITY 1\n", "")
            content = content.replace(f"    connect \\EN {enable}\n", "")
            content = content.replace(f"    connect \\D {data}\n", f"    connect \\D $pair$next{pairs}\n")
            wires.append(f"  wire width {width} $pair$next{pairs}\n")
            extra.append(f"  cell $mux $pair$hold{pairs}\n    parameter \\WIDTH {width}\n"
                         f"    connect \\A {state}\n    connect \\B {data}\n"
                         f"    connect \\S {enable}\n    connect \\Y $pair$next{pairs}\n  end\n")
            cell_type = "$dff"
        replacements[name] = (cell_type, content)
        if "differ" in proof and state.replace("\\mutant.", "", 1) not in proof["differ"]:
            checks += 1
            wires.append(f"  wire $pair$equal{pairs}\n")
            extra.append(f"  cell $eq $pair$compare{pairs}\n    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
                         f"    parameter \\A_WIDTH {width}\n    parameter \\B_WIDTH {width}\n    parameter \\Y_WIDTH 1\n"
                         f"    connect \\A {state}\n    connect \\B {partner_state}\n    connect \\Y $pair$equal{pairs}\n  end\n"
                         f"  cell $assert $pair$check{pairs}\n    connect \\A $pair$equal{pairs}\n    connect \\EN 1'1\n  end\n")
        extra.append(f"  cell $mux $pair$start{pairs}\n    parameter \\WIDTH {width}\n"
                     f"    connect \\A {fresh}\n    connect \\B {partner_state}\n"
                     f"    connect \\S $pair$first\n    connect \\Y {state}\n  end\n")
        pairs += 1
    if len(matched) != len(twins):
        fail(f"{len(twins) - len(matched)} original flops without a mutated twin")
    pieces = []
    position = 0
    for name, match in sorted(cells.items(), key=lambda item: item[1].start()):
        cell_type, content = replacements[name]
        pieces.append(body[position:match.start()])
        pieces.append(f"  cell {cell_type} {name}\n{content}  end\n")
        position = match.end()
    pieces.append(body[position:])
    new_body = "".join(pieces)
    header_end = new_body.index("\n") + 1
    new_body = new_body[:header_end] + "".join(wires) + new_body[header_end:]
    new_body = new_body[:new_body.rindex("end")] + "".join(extra) + "end"
    print(f"  {len(cells)} flops, {gated} behind clock gates, {pairs} pairs started equal, {checks} pairs asserted equal")
    return text[:module.start()] + lemmas(new_body, proof) + text[module.end():]


def lemmas(body, proof):
    # extra assertions over the state of both copies, proven with the rest
    widths = {}
    for match in re.finditer(r"^  wire (.*)$", body, re.M):
        tokens = match.group(1).split()
        width = tokens[tokens.index("width") + 1] if "width" in tokens else "1"
        widths[tokens[-1]] = int(width)
    signals = []
    expressions = []
    for expression in proof.get("lemmas", []):
        for name in re.findall(r"\b(?:original|mutant)\.\w+", expression):
            if name not in signals:
                signals.append(name)
        expressions.append(expression)
    if not expressions:
        return body
    ports = []
    cell = ["  cell \\lemma \\lemma"]
    for index, name in enumerate(signals):
        width = widths.get("\\" + name)
        if width is None:
            fail(f"lemma signal {name} not found")
        ports.append(f"  input logic [{width - 1}:0] signal{index}")
        cell.append(f"    connect \\signal{index} \\{name}")
    cell.append("  end\n")
    lines = ["module lemma (", ",\n".join(ports), ");", "", "  // the state before the first reset is arbitrary", "  always @* if (!$initstate) begin"]
    for expression in expressions:
        for index, name in enumerate(signals):
            expression = re.sub(rf"\b{re.escape(name)}\b", f"signal{index}", expression)
        lines.append(f"    assert ({expression});")
    lines += ["  end", "", "endmodule", ""]
    proof["lemma_text"] = "\n".join(lines)
    return body[:body.rindex("end")] + "\n".join(cell) + "end"


def prepare(name, proof, folder):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "rtu_clock_gate.sv").write_text(gate_model)
    if "harness" in proof:
        copies = []
        tops = " ".join(f"--top {block}" for block in proof["top"].split(", "))
        (folder / "miter.sv").write_text(proof["harness"])
    else:
        copies = mutated_copies(proof, folder)
        tops = f"--top {proof['top']} --top {proof['top']}_mutant"
        miter(proof, folder)
    sources = [str(path) for path in sorted((root / "rtl").glob("*.sv")) if path.name != "rtu_clock_gate.sv"]
    sources += [str(folder / "rtu_clock_gate.sv")] + [str(path) for path in copies]
    sources += [str(root / "models" / name) for name in proof.get("models", [])]
    # a macro model's memory becomes one flop for each word
    memories = "memory -nomap; memory_map; " if proof.get("models") else ""
    script = (f"read_slang {tops} {' '.join(sources)}; "
              f"chformal {'-remove' if proof.get('assertions') == 'drop' else '-assert2assume'}; "
              f"read_verilog -formal -sv {folder / 'miter.sv'}; "
              f"hierarchy -top miter; proc; {memories}flatten; hierarchy -top miter; opt_clean; "
              f"write_rtlil {folder / 'flat.il'}")
    result = subprocess.run(["yosys", "-q", "-l", str(folder / "prepare.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{name}: yosys failed, see {folder / 'prepare.log'}")
    text = (folder / "flat.il").read_text()
    (folder / "miter.il").write_text(flop_enables(text, proof))
    (folder / "lemma.sv").write_text(proof.get("lemma_text", "module lemma;\nendmodule\n"))


def run(name, proof, folder, timeout):
    verdicts = []
    for index, engine in enumerate(proof.get("engines", [scorr_pdr])):
        job = f"prove{index}"
        options = ["mode prove", f"timeout {timeout}"]
        if engine.startswith("smtbmc"):
            options.append(f"depth {proof.get('depth', 20)}")
        (folder / f"{job}.sby").write_text(
            "[options]\n" + "\n".join(options) + "\n\n[engines]\n" + engine + "\n\n"
            "[script]\nread_rtlil miter.il\nread_verilog -formal -sv lemma.sv\nprep -flatten -top miter\n\n"
            "[files]\nmiter.il\nlemma.sv\n")
        start = time.monotonic()
        subprocess.run(["sby", "-f", f"{job}.sby"], cwd=folder, capture_output=True, text=True)
        seconds = time.monotonic() - start
        status = (folder / job / "status").read_text().split()[0] if (folder / job / "status").exists() else "ERROR"
        log = (folder / job / "logfile.txt").read_text() if (folder / job / "logfile.txt").exists() else ""
        detail = ""
        engine_log = folder / job / "engine_0" / "logfile.txt"
        frames = re.findall(r"^(\d+) : ", engine_log.read_text() if engine_log.exists() else "", re.M)
        failed = re.findall(r"failed assertion .* step (\d+)", log)
        induction = re.findall(r"Trying induction in step (\d+)", log)
        if failed:
            detail = f"counterexample of {int(failed[-1]) + 1} cycles"
        elif status == "PASS" and induction:
            detail = f"induction length {proof['depth']}"
        elif status == "PASS" and frames:
            detail = f"pdr reached frame {max(int(frame) for frame in frames)}"
        verdicts.append((engine, status, seconds, detail))
        print(f"  {engine}: {status} in {seconds:.0f} s {detail}")
        if status in ("PASS", "FAIL"):
            break
    return verdicts


def main():
    parser = argparse.ArgumentParser(description="prove surviving mutants invisible at the block ports")
    parser.add_argument("names", nargs="*", help=f"proofs to run, default all: {', '.join(proofs)}")
    parser.add_argument("--out", default=str(root / "build" / "mutant_proofs"))
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each engine")
    parser.add_argument("--engine", help="sby engine line instead of the listed ones")
    arguments = parser.parse_args()
    names = arguments.names or list(proofs)
    for name in names:
        if name not in proofs:
            fail(f"unknown proof {name}")
    wrong = []
    results = []
    for name in names:
        proof = proofs[name]
        if arguments.engine:
            proof["engines"] = [arguments.engine]
        folder = pathlib.Path(arguments.out) / name
        print(f"{name}: {proof['top']}, expect {proof['expect']}")
        prepare(name, proof, folder)
        verdicts = run(name, proof, folder, arguments.timeout)
        final = verdicts[-1][1]
        results.append(f"{name:24s} {proof['expect']:6s} {final:8s} {verdicts[-1][2]:6.0f} s  {verdicts[-1][0]}, {verdicts[-1][3]}")
        if final.lower() != proof["expect"]:
            wrong.append(f"{name} gave {final}, expected {proof['expect'].upper()}")
    print("\nproof                    expect result     time  engine")
    print("\n".join(results))
    for line in wrong:
        print(f"FAIL mutant_proofs: {line}")
    if wrong:
        sys.exit(1)
    print("PASS mutant_proofs")


main()
