#!/usr/bin/env python3
"""Run each of the project's checks on broken copies of a placed design and expect it to fail."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import scan_chains
from check_floorplan import read_lef, read_setup

PYTHON = sys.executable
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
TIMEOUT = 120


class CaseError(Exception):
    pass


class Design:
    """Lines of a DEF with the edits that the cases need."""

    def __init__(self, lines):
        self.lines = list(lines)
        self.sections = {}

    def copy(self):
        return Design(self.lines)

    def section(self, name):
        key = (name, len(self.lines))
        if key not in self.sections:
            start = next((i for i, line in enumerate(self.lines) if line.startswith(f"{name} ")), None)
            end = next((i for i, line in enumerate(self.lines) if line.startswith(f"END {name}")), None)
            if start is None or end is None:
                raise CaseError(f"no {name} section")
            self.sections[key] = (start, end)
        return self.sections[key]

    def find(self, pattern, section):
        start, end = self.section(section)
        for index in range(start + 1, end):
            if re.search(pattern, self.lines[index]):
                return index
        raise CaseError(f"nothing matches {pattern} in {section}")

    def head_line(self, pattern):
        start, _ = self.section("COMPONENTS")
        for index in range(start):
            if re.match(pattern, self.lines[index]):
                return index
        raise CaseError(f"no line matches {pattern}")

    def value(self, pattern):
        return [int(n) for n in re.match(pattern, self.lines[self.head_line(pattern)]).groups()]

    def signal_pins(self):
        start, end = self.section("PINS")
        return [match.group(1) for line in self.lines[start + 1:end]
                for match in [re.match(r"^\s*- (\S+) \+ NET \S+ \+ DIRECTION ", line)] if match]

    def pin_line(self, pin):
        head = self.find(rf"^\s*- {re.escape(pin)} \+ NET ", "PINS")
        for index in range(head, head + 8):
            if re.search(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \)", self.lines[index]):
                return index
        raise CaseError(f"pin {pin} has no location")

    def pin_location(self, pin):
        match = re.search(r"\( (-?\d+) (-?\d+) \)", self.lines[self.pin_line(pin)])
        return int(match.group(1)), int(match.group(2))

    def move_pin(self, pin, x, y):
        index = self.pin_line(pin)
        self.lines[index] = re.sub(r"\( -?\d+ -?\d+ \)", f"( {x} {y} )", self.lines[index], count=1)

    def add_components(self, lines):
        start, end = self.section("COMPONENTS")
        count = int(self.lines[start].split()[1]) + len(lines)
        self.lines[start] = f"COMPONENTS {count} ;\n"
        self.lines[end:end] = lines

    def remove_components(self, test):
        start, end = self.section("COMPONENTS")
        kept = [line for line in self.lines[start + 1:end] if not test(line)]
        self.lines[start + 1:end] = kept
        self.lines[start] = f"COMPONENTS {len(kept)} ;\n"

    def write(self, path):
        with open(path, "w") as out:
            out.writelines(self.lines)
        return path


def edited_setup(setup, folder, name, extra):
    path = os.path.join(folder, f"{name}.tcl")
    with open(path, "w") as out:
        out.write(open(setup).read() + "\n" + extra + "\n")
    return path


def build_cases(arguments, folder):
    base = Design(open(arguments.def_path).readlines())
    setup = arguments.setup
    die = base.value(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
    cases = []

    def add(group, label, command, expect):
        cases.append({"group": group, "label": label, "command": command, "expect": expect,
                      "log": os.path.join(folder, f"{len(cases):02d}_{group.replace(' ', '_')}.log")})

    def def_copy(name, edit):
        design = base.copy()
        edit(design)
        return design.write(os.path.join(folder, f"{name}.def"))

    def floorplan(definition, setup_path=setup):
        return [PYTHON, f"{SCRIPTS}/check_floorplan.py", "--def", definition, "--setup", setup_path]

    # floorplan check
    add("floorplan", "as placed", floorplan(arguments.def_path), None)
    add("floorplan", "utilization limit lowered to 30%",
        floorplan(arguments.def_path, edited_setup(setup, folder, "utilization", "set utilization_limit 0.30")),
        r"^MISS\s+utilization\s")

    def pin_to_south(design):
        x, _ = design.pin_location("irq")
        design.move_pin("irq", x, 42)
    add("floorplan", "irq on the south edge", floorplan(def_copy("pin_side", pin_to_south)),
        r"^MISS\s+pins on the wrong side")

    def pin_near_east(design):
        design.move_pin("scan_out[31]", die[2] - 10000, 42)
    add("floorplan", "scan_out[31] 10 um from the east edge", floorplan(def_copy("east_clearance", pin_near_east)),
        r"^MISS\s+north and south pins within")

    def rotate_macro(design):
        index = design.find(r" fake\w+ \+ (FIXED|FIRM|PLACED) .* (N|FN) ;$", "COMPONENTS")
        design.lines[index] = re.sub(r" (N|FN) ;$", " S ;", design.lines[index])
    add("floorplan", "a macro in R180", floorplan(def_copy("macro_orient", rotate_macro)),
        r"^MISS\s+macros not in R0 or MY")

    def cell_in_strip(design):
        design.add_components([f"    - check_strip_buffer BUFx2_ASAP7_75t_R + PLACED ( {die[2] - 8000} {die[3] // 2} ) N ;\n"])
    add("floorplan", "a buffer in the B0 strip", floorplan(def_copy("b0_strip", cell_in_strip)),
        r"^MISS\s+standard cells reaching the B0 strip")

    def drop_blockages(design):
        start, end = design.section("BLOCKAGES")
        kept = [line for line in design.lines[start + 1:end] if "LAYER M7" not in line]
        bands = [line for line in design.lines[start + 1:end] if "LAYER M7" in line]
        if len(bands) < 8:
            raise CaseError(f"{len(bands)} M7 blockages, expected at least 8")
        design.lines[start + 1:end] = kept + bands[:4]
        design.lines[start] = f"BLOCKAGES {len(kept) + 4} ;\n"
    add("floorplan", "8 of the 12 M7 bands unblocked", floorplan(def_copy("m7_share", drop_blockages)),
        r"^MISS\s+M7 tracks kept free by routing blockages")

    def wire_in_band(design):
        start, count, step = design.value(r"^TRACKS X (\d+) DO (\d+) STEP (\d+) LAYER M7 ;")
        band = design.lines[design.find("LAYER M7 RECT", "BLOCKAGES")]
        left, _, right, _ = [int(n) for n in re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", band).groups()]
        track = next(start + i * step for i in range(count) if start + i * step >= left + step)
        if track > right - step:
            raise CaseError("no track inside the first M7 band")
        index = design.find(r"\+ USE SIGNAL ;$", "NETS")
        design.lines[index] = design.lines[index].replace(
            "+ USE SIGNAL ;", f"+ USE SIGNAL + ROUTED M7 ( {track} 20000 ) ( {track} 60000 ) ;")
    add("floorplan", "an M7 wire in a kept band", floorplan(def_copy("m7_band", wire_in_band)),
        r"^MISS\s+shapes inside the kept M7 bands")

    def wire_above_top(design):
        index = design.find(r"\+ USE SIGNAL ;$", "NETS")
        design.lines[index] = design.lines[index].replace(
            "+ USE SIGNAL ;", "+ USE SIGNAL + ROUTED M8 ( 100000 20000 ) ( 100000 60000 ) ;")
    add("floorplan", "an M8 wire", floorplan(def_copy("m8_wire", wire_above_top)), r"^MISS\s+wires above M7")

    def break_chain(design):
        index = design.find(r"\( \S+ SI \)", "NETS")
        design.lines[index] = re.sub(r" \( \S+ SI \)", "", design.lines[index], count=1)
    add("floorplan", "a scan flop cut off its chain", floorplan(def_copy("chain", break_chain)),
        r"^MISS\s+scan chains from scan_in to scan_out")

    def add_decap(design):
        x, y = die[2] // 2, die[3] // 2
        design.add_components([f"    - check_decap_{i} DECAPx10_ASAP7_75t_R + PLACED ( {x} {y} ) N ;\n"
                               for i in range(40000)])
    decap = def_copy("decap", add_decap)
    add("floorplan", "40,000 decap cells, not in utilization", floorplan(decap), None)

    # threshold voltage mix
    def vt(definition):
        return [PYTHON, f"{SCRIPTS}/check_vt.py", "--def", definition, "--setup", setup]
    add("vt", "as placed", vt(arguments.def_path), None)

    def more_slvt(design):
        start, end = design.section("COMPONENTS")
        renamed = 0
        for index in range(start + 1, end):
            line = design.lines[index]
            if "_ASAP7_75t_R " in line and not re.search(r" (TAPCELL|FILLER|DECAP)", line) and index % 2:
                design.lines[index] = line.replace("_ASAP7_75t_R ", "_ASAP7_75t_SL ", 1)
                renamed += 1
        if renamed < 1000:
            raise CaseError(f"only {renamed} RVT cells renamed")
    add("vt", "every second RVT cell renamed to SLVT", vt(def_copy("slvt", more_slvt)), r"^MISS\s+SLVT share")

    def unknown_vt(design):
        index = design.find(r" INVx\w+_ASAP7_75t_[A-Z]+ ", "COMPONENTS")
        design.lines[index] = re.sub(r"(INVx\w+_ASAP7_75t)_[A-Z]+ ", r"\1_X ", design.lines[index])
    add("vt", "an inverter of no known Vt", vt(def_copy("vt_unknown", unknown_vt)),
        r"^MISS\s+cells of no known threshold voltage: 1")

    # route check, with an empty marker report and no unrouted net
    no_markers = os.path.join(folder, "route_drc_none.rpt")
    open(no_markers, "w").close()
    none_unrouted = os.path.join(folder, "unrouted_none.txt")
    with open(none_unrouted, "w") as out:
        out.write("unrouted nets 0\n")

    def route(definition):
        return [PYTHON, f"{SCRIPTS}/check_route.py", "--drc", no_markers, "--unrouted", none_unrouted,
                "--def", definition, "--pending", os.path.join(folder, "pending_none")]
    open(os.path.join(folder, "pending_none"), "w").close()
    add("route", "as placed", route(arguments.def_path), None)

    def net_named_as_cell(design):
        cell = re.search(r"^\s*- (\S+) ", design.lines[design.find(r" INVx\w+ ", "COMPONENTS")]).group(1)
        index = design.find(r"^\s*- \S+", "NETS")
        design.lines[index] = re.sub(r"^(\s*- )\S+", lambda match: match.group(1) + cell, design.lines[index], count=1)
    add("route", "a net named as an inverter", route(def_copy("net_named_as_cell", net_named_as_cell)),
        r"names of both an instance and a net: 1$")

    # placed cell count
    no_rows = os.path.join(folder, "pending_none")
    open(no_rows, "w").close()
    count_listed = os.path.join(folder, "pending_count")
    with open(count_listed, "w") as out:
        out.write("placed_cells  60000 cells, a listed miss\n")

    def count(definition, setup_path=setup, pending=no_rows):
        return [PYTHON, f"{SCRIPTS}/placed_cells.py", definition, "--setup", setup_path, "--pending", pending]
    add("count", "as placed", count(arguments.def_path), None)
    low_limit = edited_setup(setup, folder, "count_limit", "set placed_cell_limit 50000")
    add("count", "limit lowered to 50,000",
        count(arguments.def_path, low_limit),
        r"above the limit of 50000")
    add("count", "limit lowered to 50,000, listed at 60,000", count(arguments.def_path, low_limit, count_listed),
        r"more than the 60000 listed")

    def hold_buffers(design):
        x, y = die[2] // 2, die[3] // 2
        design.add_components([f"    - check_hold_{i} BUFx2_ASAP7_75t_R + PLACED ( {x} {y} ) N ;\n"
                               for i in range(20000)])
    add("count", "20,000 more buffers", count(def_copy("count", hold_buffers)), r"above the limit of \d+")
    add("count", "40,000 decap cells, not counted", count(decap), None)

    # pin order, against an order written from the placed design itself
    order_file = os.path.join(folder, "pin_order.txt")
    written = subprocess.run([PYTHON, f"{SCRIPTS}/pin_order.py", "write", "--def", arguments.def_path, "--out", order_file],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if written.returncode != 0:
        raise CaseError(f"pin order not written: {written.stdout.strip()}")

    def order(definition):
        return [PYTHON, f"{SCRIPTS}/pin_order.py", "check", "--def", definition, "--setup", setup, "--order", order_file]
    add("pin order", "as placed", order(arguments.def_path), None)

    def swap(first, second):
        def edit(design):
            a, b = design.pin_location(first), design.pin_location(second)
            design.move_pin(first, *b)
            design.move_pin(second, *a)
        return edit
    add("pin order", "llr_data[3] and llr_data[4] swapped",
        order(def_copy("swap_west", swap("llr_data[3]", "llr_data[4]"))), r"^MISS\s+pins out of order")
    add("pin order", "dec_data[0] and dec_data[1] swapped",
        order(def_copy("swap_east", swap("dec_data[0]", "dec_data[1]"))), r"^MISS\s+pins out of order")

    def nudge_north(design):
        x, y = design.pin_location("ahb_hwdata[0]")
        design.move_pin("ahb_hwdata[0]", x + 108, y)
    add("pin order", "ahb_hwdata[0] 0.108 um east, order kept", order(def_copy("north_moved", nudge_north)),
        r"^MISS\s+pins moved on a fixed edge")

    def west_to_north(design):
        design.move_pin("llr_valid", 10000, die[3] - 42)
    add("pin order", "llr_valid on the north edge", order(def_copy("pin_edge", west_to_north)),
        r"^MISS\s+pins on another edge")

    def rename_pin(design):
        index = design.find(r"^\s*- scan_en \+ NET ", "PINS")
        design.lines[index] = design.lines[index].replace("- scan_en + NET", "- scan_enable + NET", 1)
    add("pin order", "scan_en renamed", order(def_copy("pin_renamed", rename_pin)),
        r"^MISS\s+pins of the order missing from the DEF\s+1")

    def wider_die(design):
        for name in design.signal_pins():
            x, y = design.pin_location(name)
            if x > die[2] - 1000:
                design.move_pin(name, x + 20000, y + 2160)
        design.lines[design.head_line(r"^DIEAREA ")] = f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2] + 20000} {die[3]} ) ;\n"
    add("pin order", "die 20 um wider, east pins moved", order(def_copy("east_moved", wider_die)), None)

    # B0, cut from the placed design, against the placed design as its A0
    values = read_setup(setup)
    dbu = base.value(r"^UNITS DISTANCE MICRONS (\d+) ;")[0]
    strip = round(values["b0_strip"] * dbu)
    site = round(values["site_width"] * dbu)
    margin = round(values["core_margin"] * dbu)
    edge = die[2] - strip
    core_edge = margin + (edge - 2 * margin) // site * site
    tap_lef = read_lef(f"{values['lef_dir']}/asap7sc7p5t_28_R_1x_220121a.lef", {}, {})
    endcap_x = core_edge - round(tap_lef[values["tap_master"]]["size"][0] * dbu)
    netlist = os.path.join(os.path.dirname(arguments.def_path), "weevil.v")
    stitch = os.path.join(os.path.dirname(arguments.def_path), "scan_chains.txt")
    for path in (netlist, stitch):
        if not os.path.isfile(path):
            raise CaseError(f"no {path} beside the placed DEF")

    def placed_x(line):
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) ", line)
        return int(match.group(1)) if match else None

    def cut_die(design, trim_supply=True):
        design.lines[design.head_line(r"^DIEAREA ")] = f"DIEAREA ( {die[0]} {die[1]} ) ( {edge} {die[3]} ) ;\n"
        for name in design.signal_pins():
            x, y = design.pin_location(name)
            if x > die[2] - 1000:
                design.move_pin(name, x - strip, y)
        design.remove_components(lambda line: " TAPCELL_" in line and placed_x(line) > endcap_x)
        if not trim_supply:
            return
        start, end = design.section("PINS")
        index = start + 1
        while index < end:
            if not re.match(r"^\s*- \S+ \+ NET \S+ \+ SPECIAL ", design.lines[index]):
                index += 1
                continue
            last = next(i for i in range(index, end) if design.lines[i].rstrip().endswith(";"))
            origin = re.search(r"\+ FIXED \( (-?\d+) (-?\d+) \) N ;", design.lines[last])
            if not origin:
                raise CaseError(f"supply pin at line {index} has no FIXED place in N")
            shapes = [i for i in range(index, last) if re.search(r"\+ LAYER \S+ \( (-?\d+) ", design.lines[i])
                      and int(re.search(r"\( (-?\d+) ", design.lines[i]).group(1)) + int(origin.group(1)) >= edge]
            for i in reversed(shapes):
                del design.lines[i]
            end -= len(shapes)
            index = last + 1 - len(shapes)

    def cut(*edits, trim_supply=True):
        def edit(design):
            cut_die(design, trim_supply)
            for change in edits:
                change(design)
        return edit

    def reference_floorplan(definition):
        return floorplan(definition) + ["--reference", arguments.def_path]

    def compare(definition, b0_netlist=None):
        command = [PYTHON, f"{SCRIPTS}/compare_revisions.py", "--a0", arguments.def_path, "--b0", definition,
                   "--setup", setup]
        if b0_netlist:
            command += ["--a0-netlist", netlist, "--b0-netlist", b0_netlist]
        return command

    def move_macro(design):
        index = design.find(r" fake\w+ \+ (FIXED|FIRM|PLACED) ", "COMPONENTS")
        x = placed_x(design.lines[index])
        design.lines[index] = design.lines[index].replace(f"( {x} ", f"( {x - site} ", 1)

    def east_short(design):
        x, y = design.pin_location("dec_data[0]")
        design.move_pin("dec_data[0]", x - site, y)

    def east_north(design):
        x, y = design.pin_location("dec_data[0]")
        design.move_pin("dec_data[0]", x, y + 48)

    def move_quarter(design):
        start, end = design.section("COMPONENTS")
        count = 0
        for index in range(start + 1, end):
            line = design.lines[index]
            if re.search(r" (TAPCELL|FILLER|DECAP|fake)\w* \+", line) or "+ PLACED (" not in line:
                continue
            count += 1
            if count % 4 == 0:
                x = placed_x(line)
                design.lines[index] = line.replace(f"( {x} ", f"( {x - site} ", 1)

    def buffer_to_nand(design):
        index = design.find(r" BUFx\w+ \+ PLACED ", "COMPONENTS")
        design.lines[index] = re.sub(r" BUFx\w+_ASAP7_75t_(\w+) ", r" NAND2xp5_ASAP7_75t_\1 ", design.lines[index])

    def add_nand(design):
        x, y = die[2] // 2, die[3] // 2
        design.add_components([f"    - check_added_nand NAND2xp5_ASAP7_75t_R + PLACED ( {x} {y} ) N ;\n"])

    def swapped_netlist():
        lines = open(stitch).read().splitlines()
        first, second = [line.split()[1].replace("\\", "") for line in lines[2:4]]
        text = open(netlist).read()
        names = {first: f"\\{first} ", second: f"\\{second} "}
        for name, declared in names.items():
            if text.count(declared) != 1:
                raise CaseError(f"flop {name} is not declared exactly once in {netlist}")
        text = text.replace(names[first], "\0").replace(names[second], names[first]).replace("\0", names[second])
        path = os.path.join(folder, "swapped.v")
        with open(path, "w") as out:
            out.write(text)
        return path

    b0 = def_copy("b0_cut", cut())
    add("b0 floorplan", "B0 cut from the placed design", reference_floorplan(b0), None)
    add("b0 floorplan", "ahb_hwdata[0] 0.108 um east", reference_floorplan(def_copy("b0_north", cut(nudge_north))),
        r"^MISS\s+pins off their A0 place")
    add("b0 floorplan", "dec_data[0] one site west of the B0 edge",
        reference_floorplan(def_copy("b0_east", cut(east_short))), r"^MISS\s+pins off their A0 place")
    add("b0 floorplan", "a macro one site west, not listed", reference_floorplan(def_copy("b0_macro", cut(move_macro))),
        r"^MISS\s+macros off their A0 place, not listed")
    add("b0 compare", "B0 cut from the placed design, same netlist", compare(b0, netlist), None)
    add("b0 compare", "ahb_hwdata[0] 0.108 um east", compare(def_copy("b0_compare_north", cut(nudge_north))),
        r"^MISS\s+north pins not at their A0 shapes\s+1")
    add("b0 compare", "dec_data[0] 0.048 um north", compare(def_copy("b0_compare_east", cut(east_north))),
        r"^MISS\s+east pins not moved west by the strip\s+1")
    add("b0 compare", "every fourth standard cell one site west", compare(def_copy("b0_moved", cut(move_quarter))),
        r"^MISS\s+standard cells moved\s+\d+, 25")
    add("b0 compare", "a buffer turned into a NAND2", compare(def_copy("b0_function", cut(buffer_to_nand))),
        r"^MISS\s+cells of another function under their A0 name\s+1")
    add("b0 compare", "a NAND2 added", compare(def_copy("b0_added", cut(add_nand))),
        r"^MISS\s+added cells other than buffers and inverters\s+1")
    add("b0 compare", "A0's supply straps left past the B0 edge", compare(def_copy("b0_straps", cut(trim_supply=False))),
        r"^MISS\s+VDD shapes other than A0's inside the B0 die")
    add("b0 compare", "two flops of chain 0 swapped in the netlist", compare(b0, swapped_netlist()),
        r"^MISS\s+chains other than A0's in flops or order\s+1")

    # B1, an ECO on the B0 cut above: one decision register's D gate replaced by a copy
    logic = scan_chains.Netlist(netlist)
    register = next((name for name in logic.cells if name.startswith("u_front.u_egress.dec_data[5]")), None)
    if register is None:
        raise CaseError(f"no register u_front.u_egress.dec_data[5] in {netlist}")
    gate, _ = logic.drivers.get(logic.pin(register, "D"), (None, None))
    if gate is None or logic.cells[gate].startswith(("SDF", "DFF", "ICG")):
        raise CaseError(f"the D pin of {register} is driven by no gate")
    gate_master = logic.cells[gate]
    copy_name = "eco_check_gate"
    netlist_text = open(netlist).read()

    def declared(name):
        return f"\\{name} " if re.search(r"[^\w]", name) else f"{name} "

    def def_name(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    def netlist_copy(name, text):
        path = os.path.join(folder, f"{name}.v")
        with open(path, "w") as out:
            out.write(text)
        return path

    def renamed_netlist(text):
        head = f" {gate_master} {declared(gate)}"
        if text.count(head) != 1:
            raise CaseError(f"gate {gate} is not declared exactly once in {netlist}")
        return text.replace(head, f" {gate_master} {copy_name} ")

    def rename_gate(design):
        token = re.compile(rf"(?<=[\s(]){re.escape(def_name(gate))}(?= )")
        renamed = 0
        for index, line in enumerate(design.lines):
            if def_name(gate) in line:
                design.lines[index], count = token.subn(copy_name, line)
                renamed += count
        if renamed < 2:
            raise CaseError(f"gate {gate} found {renamed} times in the DEF")

    def text_copy(name, lines):
        path = os.path.join(folder, f"{name}.txt")
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")
        return path

    d_net = logic.pin(register, "D")
    claims = [f"removed {gate} {gate_master}", f"added {copy_name} {gate_master} logic",
              f"reconnected {register}/D {d_net} {d_net}"]
    eco_netlist = netlist_copy("b1_eco", renamed_netlist(netlist_text))
    eco_changes = text_copy("b1_changes", claims)
    no_changes = text_copy("b1_no_changes", [])
    empty_allowance = text_copy("b1_allowed_none", [])

    def compare_b1(definition, b1_netlist=netlist, changes=no_changes, reroutes=empty_allowance):
        return [PYTHON, f"{SCRIPTS}/compare_b1.py", "--b0", b0, "--b1", definition, "--b0-netlist", netlist,
                "--b1-netlist", b1_netlist, "--a0", arguments.def_path, "--setup", setup,
                "--pending", os.path.join(folder, "pending_none"), "--changes", changes,
                "--changed-pin", "u_front.u_egress.dec_data[*/D", "--rerouted-allowed", reroutes]

    def move_cell(pattern):
        def edit(design):
            index = design.find(pattern, "COMPONENTS")
            x = placed_x(design.lines[index])
            design.lines[index] = design.lines[index].replace(f"( {x} ", f"( {x + site} ", 1)
        return edit

    def drop_cell(design):
        index = design.find(r"^\s*- _\d+_ NAND2x\w+ \+ PLACED ", "COMPONENTS")
        design.lines[index:index + 1] = []
        start, _ = design.section("COMPONENTS")
        design.lines[start] = f"COMPONENTS {int(design.lines[start].split()[1]) - 1} ;\n"

    routed_net = re.match(r"^\s*- (\S+) ", base.lines[base.find(r"\+ USE SIGNAL ;$", "NETS")]).group(1)

    def route_net(design):
        index = design.find(rf"^\s*- {re.escape(routed_net)} .*\+ USE SIGNAL ;$", "NETS")
        design.lines[index] = design.lines[index].replace(
            "+ USE SIGNAL ;", "+ USE SIGNAL + ROUTED M2 ( 100000 20000 ) ( 100000 60000 ) ;")

    def spare_on_chain():
        first = open(stitch).read().splitlines()[2].split()[1].replace("\\", "")
        head = netlist_text.find(f" {declared(first)}")
        end = netlist_text.find(";", head)
        chain_in = re.search(r"\.SI\(([^()]*)\)", netlist_text[head:end]) if head >= 0 else None
        if chain_in is None or first not in logic.cells:
            raise CaseError(f"flop {first} has no SI pin in {netlist}")
        statement = netlist_text[head:end].replace(chain_in.group(0), ".SI(spare_check_q)")
        text = netlist_text[:head] + statement + netlist_text[end:]
        cells = (f" wire spare_check_low;\n wire spare_check_q;\n"
                 f" TIELOx1_ASAP7_75t_R spare_check_tie (.L(spare_check_low));\n"
                 f" {logic.cells[first]} spare_check_flop (.CLK(spare_check_low), .D(spare_check_low), "
                 f".SE(spare_check_low), .SI({chain_in.group(1).strip()}), .QN(spare_check_q));\n")
        last = text.rindex("endmodule")
        return netlist_copy("b1_spare_chain", text[:last] + cells + text[last:]), logic.cells[first]

    spare_netlist, spare_master = spare_on_chain()

    # the chain trace with spares apart: the placed netlist passes, a spare flop at the head of a chain fails
    def trace(candidate, name):
        return [PYTHON, f"{SCRIPTS}/scan_chains.py", candidate, "--setup", setup, "--stitch-report", stitch,
                "--out", os.path.join(folder, f"{name}_chains.txt"), "--spares", "spare_"]

    add("scan chains", "placed netlist, spares apart", trace(netlist, "spares_none"), None)
    add("scan chains", "a spare flop at the head of chain 0", trace(spare_netlist, "spares_chained"),
        r"^error: 1 spare flops on a chain")

    def add_spares(design):
        x, y = die[2] // 2, die[3] // 2
        design.add_components([f"    - spare_check_tie TIELOx1_ASAP7_75t_R + PLACED ( {x} {y} ) N ;\n",
                               f"    - spare_check_flop {spare_master} + PLACED ( {x} {y + 270} ) N ;\n"])

    eco_def = def_copy("b1_eco", cut(rename_gate))
    add("b1 compare", "B0 against itself", compare_b1(b0), None)
    add("b1 compare", "the D gate of dec_data[5] replaced by a copy", compare_b1(eco_def, eco_netlist, eco_changes), None)
    add("b1 compare", "ahb_hwdata[0] 0.108 um east", compare_b1(def_copy("b1_pin", cut(nudge_north))),
        r"^MISS\s+pins other than B0's \(shapes, layers, net\)\s+1")
    add("b1 compare", "a NOR2 one site east", compare_b1(def_copy("b1_moved", cut(move_cell(r" NOR2x\w+ \+ PLACED ")))),
        r"^MISS\s+B0 cells moved\s+1")
    add("b1 compare", "the copied gate and a NAND2 elsewhere removed",
        compare_b1(def_copy("b1_removed", cut(rename_gate, drop_cell)), eco_netlist, eco_changes),
        r"^MISS\s+removed outside the cones of reconnected pins\s+1")
    add("b1 compare", "the copied gate without its removed line",
        compare_b1(eco_def, eco_netlist, text_copy("b1_changes_short", claims[1:])),
        r"^MISS\s+change list claims not borne out\s+1")
    add("b1 compare", "a spare flop at the head of chain 0",
        compare_b1(def_copy("b1_spare", cut(add_spares)), spare_netlist), r"^MISS\s+spare flops on a scan chain\s+1")
    add("b1 compare", "two flops of chain 0 swapped in the netlist", compare_b1(b0, swapped_netlist()),
        r"^MISS\s+chains other than B0's in clock, flops or order\s+1")
    add("b1 compare", "a clock gate one site east", compare_b1(def_copy("b1_clock", cut(move_cell(r" ICGx\w+ \+ PLACED ")))),
        r"^MISS\s+clock tree differences, not listed\s+1")
    rerouted = def_copy("b1_rerouted", cut(route_net))
    add("b1 compare", f"net {routed_net} routed with unchanged pins", compare_b1(rerouted),
        r"^MISS\s+routed again with unchanged pins away from the change, not listed\s+1")
    add("b1 compare", f"net {routed_net} routed with unchanged pins, listed",
        compare_b1(rerouted, reroutes=text_copy("b1_allowed", [routed_net])), None)

    # The fast grade, a timing ECO on B1, here on the B0 cut with two spare cells. The core_clk net,
    # the clock gate outputs and one buffer's output net stand for the clock tree, which the placed
    # design does not have yet. Surveys, change lists and sign-off reports are written for the cases.
    clock_buffer, buffer_master = re.match(
        r"^\s*- (\w+) (BUFx\d+_ASAP7_75t_R) ", base.lines[base.find(r"^\s*- \w+ BUFx\d+_ASAP7_75t_R \+ PLACED ", "COMPONENTS")]
    ).groups()
    resized_master = "BUFx2_ASAP7_75t_R" if buffer_master == "BUFx4_ASAP7_75t_R" else "BUFx4_ASAP7_75t_R"
    swap_register, swap_master = re.match(
        r"^\s*- (\S+) (\S+) ", base.lines[base.find(r"^\s*- \S+ SDFHx\d_ASAP7_75t_R \+ PLACED ", "COMPONENTS")]).groups()
    swap_plain = swap_register.replace("\\", "")
    swap_new = swap_master.replace("_ASAP7_75t_R", "_ASAP7_75t_L")

    def clock_nets(design):
        start, end = design.section("NETS")
        first = start + 1
        marked = 0
        for index in range(start + 1, end):
            if not design.lines[index].rstrip().endswith(";"):
                continue
            text = " ".join(design.lines[first:index + 1])
            if "( PIN core_clk )" in text or " GCLK )" in text or f"( {clock_buffer} Y )" in text:
                if "+ USE SIGNAL ;" not in design.lines[index]:
                    raise CaseError(f"net at line {index} does not end with its use")
                design.lines[index] = design.lines[index].replace("+ USE SIGNAL ;", "+ USE CLOCK ;")
                marked += 1
            first = index + 1
        if marked < 3:
            raise CaseError(f"only {marked} nets marked as clock nets")

    def fast(*edits):
        return cut(add_spares, clock_nets, *edits)

    def resize_buffer(design):
        index = design.find(rf"^\s*- {clock_buffer} {buffer_master} ", "COMPONENTS")
        design.lines[index] = design.lines[index].replace(f" {buffer_master} ", f" {resized_master} ", 1)

    def swap_vt(design):
        index = design.find(rf"^\s*- {re.escape(swap_register)} ", "COMPONENTS")
        design.lines[index] = design.lines[index].replace(f" {swap_master} ", f" {swap_new} ", 1)

    def clock_pin_off(design):
        index = design.find(r"^\s*- core_clk \( PIN core_clk \)", "NETS")
        design.lines[index], count = re.subn(r" \( \S+ CLK \)", "", design.lines[index], count=1)
        if not count:
            raise CaseError("no flop clock pin on the first line of the core_clk net")

    def drop_strap(design):
        design.lines[design.find(r"^\s+NEW M\d ", "SPECIALNETS")] = ""

    def chain_table(name, swap=False):
        lines = open(stitch).read().splitlines()
        if swap:
            first, second = lines[2].split(), lines[3].split()
            lines[2], lines[3] = f"  0 {second[1]} {first[2]}", f"  1 {first[1]} {second[2]}"
        return text_copy(name, lines)

    def surveys(name, lead=0.0, skew=52.0, holds=None, missing=None, garbled=False):
        folder_path = os.path.join(folder, name)
        os.makedirs(folder_path, exist_ok=True)
        for corner in ("SS", "FF"):
            for mode in ("func", "shift"):
                if (corner, mode) == missing:
                    continue
                late = lead if (corner, mode) == ("SS", "func") else 0.0
                wide = skew if (corner, mode) == ("FF", "func") else 52.0
                lines = ["clock       corner check    WNS (ps)   TNS (ps)   ends"]
                lines += [f"{clock:11} {corner:6} {check:6} {value:10.2f} {0.0:10.2f} {0:6d}"
                          for clock in ("core_clk", "fabric_clk") for check, value in (("max", 12.5), ("min", 6.25))]
                lines += ["layout check", f"mode {mode}, corner {corner}, drivers without parasitics 0", "",
                          f"clock core_clk flops 200 min 100.00 mean 120.00 max {100 + wide:.2f} skew {wide:.2f}"
                          if not garbled else "clock core_clk flops 200 min 100.00 mean 120.00",
                          f"macro_clock core_clk u_engine.g_bank[0].u_rf.u_macro/rclk arrival {30 - late:.2f} "
                          f"lead {90 + late:.2f}",
                          "macro_clock core_clk u_front.u_genstore.g_gen_ram[0].u_ram.u_macro/clk arrival 32.00 lead 88.00",
                          "", "clock fabric_clk flops 20 min 40.00 mean 42.00 max 45.00 skew 5.00"]
                if holds is not None:
                    slack = holds.get(corner, 3.5)
                    listed = [] if slack is None else [f"launch_hold {swap_plain} {slack:.2f} u_check.next$_DFF_P_/SI"]
                    lines += listed + [f"launch_hold_registers {len(listed)} of 1 listed cells"]
                with open(os.path.join(folder_path, f"survey_{corner}_{mode}.txt"), "w") as out:
                    out.write("\n".join(lines) + "\nStartpoint: check\n")
        return folder_path

    def signoff_report(name, power, period, drops):
        path = os.path.join(folder, f"{name}.json")
        usage = [{"name": "total", "status": "pass", "text": f"{power} mW on the run test=workload, mode func, corner TT"},
                 {"name": "period/core_clk", "status": "pass",
                  "text": f"the workload test=workload runs core_clk at {period} ns, and the mode func signs it off "
                          f"at {period} ns"}]
        drop = [{"name": f"drop/{net}", "status": "pass", "text": f"{value} % (at most 3), 10 mV at check (1, 1)"}
                for net, value in drops.items()]
        with open(path, "w") as out:
            json.dump({"verdict": "PARTIAL", "name": name, "figures": {"power_mw": power},
                       "checks": {"power": {"status": "pass", "items": usage}, "ir": {"status": "pass", "items": drop}}},
                      out)
        return path

    fast_b1 = def_copy("fast_b1", fast())
    b1_chains = chain_table("fast_b1_chains")
    start_surveys = surveys("fast_start")
    plain_surveys = surveys("fast_plain")
    fast_unchanged = text_copy("fast_no_changes", ["setup margin 5 ps, hold margin 5 ps", "cells Vt-swapped 0"])
    swap_changes = text_copy("fast_swap_changes", ["setup margin 5 ps, hold margin 5 ps", "cells Vt-swapped 1",
                                                   f"swapped {swap_register} {swap_master} {swap_new}"])

    def compare_fast(definition, chains=b1_chains, fast_surveys=plain_surveys, changes=fast_unchanged, signoff=None,
                     start=start_surveys, waive=None):
        command = [PYTHON, f"{SCRIPTS}/compare_fast.py", "--b1", fast_b1, "--fast", definition, "--b1-chains", b1_chains,
                   "--fast-chains", chains, "--start-surveys", start, "--fast-surveys", fast_surveys,
                   "--setup", os.path.join(SCRIPTS, "..", "flow", "weevil_b1_fast", "setup.tcl"),
                   "--checks-setup", setup, "--a0", arguments.def_path,
                   "--pending", os.path.join(folder, "pending_none"), "--changes", changes]
        if signoff:
            command += ["--b1-signoff", signoff[0], "--fast-signoff", signoff[1]]
        if waive:
            command += ["--waive-skew", waive]
        return command

    b1_signoff = signoff_report("fast_b1_signoff", 275.8, 0.952, {"VDD": 1.62, "VSS": 1.6049})
    swapped = def_copy("fast_swapped", fast(swap_vt))
    add("fast compare", "B1 against itself, power not compared", compare_fast(fast_b1), None)
    add("fast compare", "B1 against itself, with both sign-off reports",
        compare_fast(fast_b1, signoff=(b1_signoff, signoff_report("fast_signoff", 281.2, 0.87, {"VDD": 1.66, "VSS": 1.64}))),
        None)
    add("fast compare", "the fast grade's sign-off report without IR drop",
        compare_fast(fast_b1, signoff=(b1_signoff, signoff_report("fast_signoff_no_ir", 281.2, 0.87, {}))),
        r"^MISS\s+sign-off power and IR reports read\s+1 of 2")
    add("fast compare", "a spare flop one site east", compare_fast(def_copy("fast_spare", fast(move_cell(r"^\s*- spare_check_flop ")))),
        r"^MISS\s+spare cells off their B1 place, orientation or master\s+1")
    add("fast compare", f"clock buffer {clock_buffer} resized to {resized_master}",
        compare_fast(def_copy("fast_clock_buffer", fast(resize_buffer))), r"^MISS\s+clock tree cells off their B1 master or place\s+1")
    add("fast compare", "a flop clock pin taken off core_clk", compare_fast(def_copy("fast_clock_pin", fast(clock_pin_off))),
        r"^MISS\s+clock nets other than B1's in pins\s+1")
    add("fast compare", "ahb_hwdata[0] 0.108 um east", compare_fast(def_copy("fast_pin", fast(nudge_north))),
        r"^MISS\s+pins off their B1 shape, place or net\s+1")
    add("fast compare", "two flops of chain 0 swapped in the chain table",
        compare_fast(fast_b1, chains=chain_table("fast_swapped_chains", swap=True)),
        r"^MISS\s+chains other than B1's in clock, flops or order\s+1")
    add("fast compare", "every fourth standard cell one site west", compare_fast(def_copy("fast_moved", fast(move_quarter))),
        r"^MISS\s+standard cells moved\s+\d+, 2[45]\.")
    add("fast compare", "a NAND2 added", compare_fast(def_copy("fast_nand", fast(add_nand))), r"^MISS\s+cells added, other\s+1")
    add("fast compare", "every second RVT cell renamed to SLVT", compare_fast(def_copy("fast_slvt", fast(more_slvt))),
        r"^MISS\s+SLVT share of the standard cells")
    add("fast compare", "a supply strap segment dropped", compare_fast(def_copy("fast_strap", fast(drop_strap))),
        r"^MISS\s+supply nets against B1's")
    add("fast compare", "a macro clock lead 3 ps longer at SS", compare_fast(fast_b1, fast_surveys=surveys("fast_lead", lead=3.0)),
        r"^MISS\s+macro clock leads changed by more than 2 ps\s+1")
    add("fast compare", "core_clk flop skew 61 ps at FF", compare_fast(fast_b1, fast_surveys=surveys("fast_skew", skew=61.0)),
        r"^MISS\s+flop skew over 60 ps\s+1")
    wide_surveys = surveys("fast_skew_both", skew=61.0)
    add("fast compare", "core_clk flop skew 61 ps at FF in B1 and the fast grade, waived",
        compare_fast(fast_b1, fast_surveys=wide_surveys, start=wide_surveys, waive="B1's tree, kept as it is"), None)
    add("fast compare", "core_clk flop skew 52 ps in B1 and 61 ps in the fast grade at FF, waived",
        compare_fast(fast_b1, fast_surveys=surveys("fast_skew_moved", skew=61.0), waive="B1's tree, kept as it is"),
        r"^MISS\s+flop skew changed from B1 by over 2 ps\s+1")
    add("fast compare", "the fast grade's survey at FF in shift mode missing",
        compare_fast(fast_b1, fast_surveys=surveys("fast_missing", missing=("FF", "shift"))), r"^MISS\s+surveys read\s+7 of 8")
    add("fast compare", "a clock line without its skew", compare_fast(fast_b1, fast_surveys=surveys("fast_garbled", garbled=True)),
        r"^MISS\s+surveys read\s+4 of 8")
    add("fast compare", f"{swap_plain} swapped to LVT, 3.5 ps of shift hold",
        compare_fast(swapped, fast_surveys=surveys("fast_hold", holds={}), changes=swap_changes), None)
    add("fast compare", f"{swap_plain} swapped to LVT, -3.5 ps of shift hold at SS",
        compare_fast(swapped, fast_surveys=surveys("fast_hold_negative", holds={"SS": -3.5}), changes=swap_changes),
        r"^MISS\s+negative launch holds of swapped registers\s+1")
    add("fast compare", f"{swap_plain} swapped to LVT, no launch hold in the surveys",
        compare_fast(swapped, fast_surveys=surveys("fast_hold_none", holds={"SS": None, "FF": None}), changes=swap_changes),
        r"^MISS\s+swapped registers, shift-mode launch holds read")
    add("fast compare", f"{swap_plain} swapped to LVT, not in the change list",
        compare_fast(swapped, fast_surveys=surveys("fast_hold_unlisted", holds={}), changes=fast_unchanged),
        r"^MISS\s+change list claims not borne out\s+1")

    # the fast grade's constraints: written from a copy of sdc/ with one more use of the period, and
    # the committed copy held to a generator run with one line changed
    project = os.path.join(SCRIPTS, "..")
    sources = os.path.join(folder, "fast_sources")
    shutil.rmtree(sources, ignore_errors=True)
    shutil.copytree(os.path.join(project, "sdc"), os.path.join(sources, "sdc"))
    shutil.copy(os.path.join(project, "design_b1.json"), sources)
    subprocess.run([PYTHON, f"{SCRIPTS}/fast_sources.py", "--root", project, "--out", sources], check=True,
                   stdout=subprocess.DEVNULL)
    with open(os.path.join(sources, "sdc", "ahb.sdc"), "a") as out:
        out.write("set_max_delay 952 -from [get_ports ahb_hsel]\n")
    edited = os.path.join(sources, "sdc_b1_fast", "resets.sdc")
    with open(edited) as text:
        lines = text.read().replace("[expr {1125 + 870}]", "[expr {1125 + 952}]")
    with open(edited, "w") as out:
        out.write(lines)
    add("fast sources", "the committed constraints and design file", [PYTHON, f"{SCRIPTS}/fast_sources.py", "--root", project,
        "--check"], None)
    add("fast sources", "a further use of 952 ps in sdc/ahb.sdc", [PYTHON, f"{SCRIPTS}/fast_sources.py", "--root", sources,
        "--out", os.path.join(sources, "written")], r"sdc/ahb.sdc uses 952 1 times, expected 0")
    add("fast sources", "the fabric reset bound left at 952 ps in a copy", [PYTHON, f"{SCRIPTS}/fast_sources.py", "--root",
        project, "--out", sources, "--check"], r"1 files differ")

    # Containment with core_rst held at 0, on B1 against B0 where given, else on the placed netlist.
    # The clear from core_rst_n stands for a clear left on a reset that the held register does not reach.
    if arguments.equiv_netlists:
        golden = arguments.contain_golden or netlist
        candidate = arguments.contain_candidate or netlist
        kept_logic = logic if candidate == netlist else scan_chains.Netlist(candidate)
        kept_text = open(candidate).read()

        def contain(name, copy):
            return (["env", f"FLOW_SETUP={setup}"] + shlex.split(arguments.equiv_netlists) +
                    ["--golden", golden, "--candidate", copy, "--work", os.path.join(folder, name),
                     "--tie", "u_reset.core_rst=0", "--budget", "300", "--threads", str(arguments.equiv_threads),
                     "--label", name])

        def register_named(prefix):
            found = next((name for name in kept_logic.cells if name.startswith(prefix)), None)
            if found is None:
                raise CaseError(f"no register {prefix} in {candidate}")
            return found

        def with_d(name, net, extra_wire="", extra_cell=""):
            start = kept_text.find(f" {declared(name)}")
            stop = kept_text.find(";", start)
            old = f".D({kept_logic.pin(name, 'D')})"
            if start < 0 or old not in kept_text[start:stop]:
                raise CaseError(f"the D pin of {name} is not found in {candidate}")
            text = kept_text[:start] + kept_text[start:stop].replace(old, f".D({net})") + kept_text[stop:]
            header = text.find(");\n") + 3
            text = text[:header] + extra_wire + text[header:]
            last = text.rindex("endmodule")
            return text[:last] + extra_cell + text[last:]

        target = register_named("u_front.u_egress.dec_data[5]")
        neighbour = register_named("u_front.u_egress.dec_data[4]")
        old_d = kept_logic.pin(target, "D")
        moved_d = with_d(target, kept_logic.pin(neighbour, "D"))
        cleared = with_d(target, "check_clear_d", " wire check_clear_d;\n",
                         f" AND2x2_ASAP7_75t_R check_clear (.A({old_d}), .B(core_rst_n), .Y(check_clear_d));\n")
        label = "B1 against B0" if candidate != netlist else "placed netlist against itself"
        add("containment", label, contain("contain_same", candidate), None)
        add("containment", "dec_data[5] on the D net of dec_data[4]",
            contain("contain_moved_d", netlist_copy("contain_moved_d", moved_d)), r"failed with exit 1\b")
        add("containment", "dec_data[5] cleared by core_rst_n",
            contain("contain_clear", netlist_copy("contain_clear", cleared)), r"failed with exit 1\b")

    # stage slack against the listed misses
    empty = os.path.join(folder, "pending_empty")
    open(empty, "w").close()
    listed = os.path.join(folder, "pending_listed")
    with open(listed, "w") as out:
        out.write("placed_slack    WNS -5.0 ps at placement, core_clk\n")
    report = open(arguments.slack).read()
    if not re.search(r"^worst slack max\s+-?[0-9.]+\s*$", report, re.M):
        raise CaseError(f"no worst slack line in {arguments.slack}")

    def with_slack(worst, tns):
        text = re.sub(r"^(worst slack max\s+)-?[0-9.]+", rf"\g<1>{worst}", report, flags=re.M)
        return re.sub(r"^(tns max\s+)-?[0-9.]+", rf"\g<1>{tns}", text, flags=re.M)

    def slack_copy(name, text):
        path = os.path.join(folder, f"{name}.txt")
        with open(path, "w") as out:
            out.write(text)
        return path

    def slack(report_path, pending):
        return [PYTHON, f"{SCRIPTS}/check_slack.py", report_path, "--stage", "placed", "--pending", pending]
    negative = with_slack("-12.50", "-340.00")
    add("slack", "WNS 5 ps, nothing listed", slack(slack_copy("slack_met", with_slack("5.00", "0.00")), empty), None)
    add("slack", "WNS -12.5 ps, not listed", slack(slack_copy("slack_unlisted", negative), empty),
        r"negative slack that \S+ does not list under placed_slack")
    add("slack", "WNS -12.5 ps, listed at -5 ps", slack(slack_copy("slack_grown", negative), listed),
        r"is worse than the listed -5.00 ps")
    add("slack", "a hold line in the report",
        slack(slack_copy("slack_unparsed", with_slack("5.00", "0.00") + "worst slack min 3.20\n"), empty),
        r"unparsed line")
    return cases


def run(case):
    begin = time.time()
    try:
        result = subprocess.run(case["command"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=TIMEOUT)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired:
        output, code = f"timed out after {TIMEOUT} s\n", None
    with open(case["log"], "w") as log:
        log.write(" ".join(case["command"]) + "\n\n" + output)
    case["seconds"] = time.time() - begin
    lines = [line for line in output.splitlines() if line.strip()]
    if code is None or "Traceback" in output:
        case["result"], case["evidence"] = "broken", lines[-1:]
    elif case["expect"] is None:
        case["result"], case["evidence"] = ("passed" if code == 0 else "failed"), lines[-1:]
    else:
        match = re.search(case["expect"], output, re.M)
        case["result"] = "caught" if code != 0 and match else "missed"
        case["evidence"] = [output[match.start():].splitlines()[0] if match else f"exit {code}, no line matches"]
    case["good"] = case["result"] == ("passed" if case["expect"] is None else "caught")
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--setup", required=True)
    parser.add_argument("--slack", required=True, help="slack report of the placed design")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--group", action="append", default=[], help="run only the cases of this group")
    parser.add_argument("--equiv-netlists", help="command of the netlist equivalence, which adds the containment cases")
    parser.add_argument("--equiv-threads", type=int, default=4)
    parser.add_argument("--contain-golden", help="B0 netlist of the containment cases, the placed one by default")
    parser.add_argument("--contain-candidate", help="B1 netlist of the containment cases, the placed one by default")
    arguments = parser.parse_args()

    begin = time.time()
    for path in (arguments.def_path, arguments.setup, arguments.slack):
        if not os.path.isfile(path):
            sys.exit(f"test_checks: no file {path}")
    shutil.rmtree(arguments.out, ignore_errors=True)
    os.makedirs(arguments.out)
    try:
        cases = build_cases(arguments, arguments.out)
    except CaseError as error:
        sys.exit(f"test_checks: a broken input could not be made: {error}")
    chosen = [case for case in cases if not arguments.group or case["group"] in arguments.group]
    if not chosen:
        sys.exit(f"test_checks: no cases in the groups {', '.join(arguments.group)}")

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(run, chosen))

    # broken copies are large, so only those of an unexpected outcome stay for a look
    kept = {item for case in results if not case["good"] for item in case["command"]}
    for case in cases:
        for item in case["command"]:
            if item.endswith((".def", ".v")) and os.path.dirname(item) == arguments.out and item not in kept and os.path.exists(item):
                os.remove(item)

    for case in results:
        status = "ok" if case["good"] else "FAIL"
        print(f"{status:4}  {case['group'] + ': ' + case['label']:56} {case['result']:7} {case['seconds']:5.1f} s")
        for line in case["evidence"]:
            print(f"        {line.strip()}")
    print()
    print(f"{len(results)} cases in {time.time() - begin:.0f} s, logs and inputs in {arguments.out}")
    bad = [case for case in results if not case["good"]]
    if bad:
        print(f"FAIL: {len(bad)} cases did not end as expected")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
