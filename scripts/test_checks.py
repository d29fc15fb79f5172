#!/usr/bin/env python3
"""Run each of the project's checks on broken copies of a placed design and expect it to fail."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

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

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(run, cases))

    # broken copies are large, so only those of an unexpected outcome stay for a look
    kept = {item for case in results if not case["good"] for item in case["command"]}
    for case in results:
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
