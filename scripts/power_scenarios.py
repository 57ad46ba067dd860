#!/usr/bin/env python3
# Scenario power, SRAM enables and IR maps

import argparse
import glob
import gzip
import hashlib
import json
import math
import os
import re
import shutil
import struct
import subprocess
import sys
import threading
import time
import tomllib
import zlib

SCENARIOS = ("workload", "two_quad", "idle")
FULL_LOAD = "workload"
RATIO_LIMIT_PCT = {"two_quad": 40.0, "idle": 15.0}
REGISTER_MATCH_MIN = 0.90
SPEC_CORNER = {"corner": "SS", "volts": 0.63, "celsius": 100.0}
QUAD_VIEWS = {"SS": "slow", "TT": "typical", "FF": "fast"}
SRAM_ACTIVE_MW = 3.0
SRAM_DISABLED_MW = 0.1
BANK_SHARE_MIN = 0.5
IR_LOAD_SCALE = 1.25
IR_BOTH_PCT = 3.0
IR_SHARE_PCT = {"qlg_quad": 0.4, "qlg_top": 2.0}
BANK_ENABLE = re.compile(r"g_quad\[(\d+)\]\.u_quad\.u_bank_(\d+)\.u_macro\.(ren_in|wen_in)")
SRAM_INSTANCE = re.compile(r"g_quad\[(\d+)\]\.u_quad/u_bank_(\d+)/u_macro")
STREAM = re.compile(r"^stream on quads ([01]+) ", re.M)
POWER_OUTPUTS = ("power.json", "partitions.json", "srams.json", "sram_enables.tsv", "annotation.txt",
                 "origins.txt", "unmatched_registers.txt")
ACTIVITY_OUTPUTS = ("activity.tsv.gz", "activity.saif.gz", "enables.json", "bench.log")
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
FIGURE = re.compile(r"FIGURE (power_from_ns|power_to_ns) ([0-9.]+)")
STARTED = time.time()


class PowerError(Exception):
    pass


def say(text):
    print(f"power scenarios: {text} ({time.time() - STARTED:.0f} s)", flush=True)


def need_file(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise PowerError(f"missing {what}: {path}")
    return path


def run(command, log, timeout, env=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, text=True,
                                    env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise PowerError(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as handle:
            for line in handle.read().splitlines()[-12:]:
                print(f"  {line}")
        raise PowerError(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log}")


class Report:
    # Every figure is one row of name, value, unit, limit and result, and a
    # value that is missing or not a number fails the run.

    def __init__(self):
        self.rows = []

    def add(self, name, value, unit, limit=None, digits=3):
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            raise PowerError(f"figure {name} could not be read (got {value!r})")
        if limit is None:
            bound, result = "-", "info"
        else:
            sign, edge = limit
            passed = {"<=": value <= edge + 1e-12, ">=": value >= edge - 1e-12, "=": abs(value - edge) <= 1e-12}[sign]
            bound, result = f"{sign}{edge:g}", "pass" if passed else "FAIL"
        self.rows.append((name, f"{value:.{digits}f}", unit, bound, result))
        return result

    def failures(self):
        return [row for row in self.rows if row[4] == "FAIL"]

    def write(self, path, complete):
        rows = self.rows + [("checks_failed", str(len(self.failures())), "count", "=0",
                             "pass" if not self.failures() else "FAIL"),
                            ("run_complete", "1" if complete else "0", "flag", "=1", "pass" if complete else "FAIL")]
        with open(path, "w") as handle:
            handle.write("name\tvalue\tunit\tlimit\tresult\n")
            handle.write("".join("\t".join(row) + "\n" for row in rows))
        return rows


# design and bench

def read_design(path):
    with open(need_file(path, "design file")) as handle:
        design = json.load(handle)
    files = []
    for pattern in design["files"]:
        files += sorted(glob.glob(pattern))
    bench = design["bench"]
    period_ns = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk")
    return {"top": design["top"], "rtl": files, "bench_top": bench["top"], "bench": bench["files"],
            "plusargs": bench["plusargs"], "period_ns": period_ns}


def find_dut(bench_files, top, bench_top):
    # the instance of the top module inside the bench's top module
    pattern = re.compile(rf"^\s*{top}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", re.M | re.S)
    for path in bench_files:
        with open(path) as handle:
            text = handle.read()
        if not re.search(rf"^\s*module\s+{bench_top}\b", text, re.M):
            continue
        found = pattern.findall(text)
        if len(found) != 1:
            raise PowerError(f"expected one instance of {top} in {path}, found {len(found)}")
        return f"{bench_top}.{found[0]}"
    raise PowerError(f"no module {bench_top} among the bench files")


def scenario_plusargs(plusargs, scenario):
    for entry in plusargs:
        if f"+test={scenario}" in entry.split():
            return entry.split()
    raise PowerError(f"the design file lists no bench run +test={scenario}")


def build_capture(design, obj, macro_model, timeout):
    # Verilate the bench with SAIF tracing behind the capture main
    # The model is built without optimization and in small files, which takes
    # two minutes where -O1 took fifteen, and a traced run still ends within
    # half a minute.
    sources = ([os.path.join(SCRIPTS, "power_scenarios.sv")] + design["rtl"] + [macro_model]
               + design["bench"] + [os.path.join(SCRIPTS, "power_scenarios.cpp")])
    command = ["verilator", "--cc", "--exe", "--build", "-j", "4", "--timing", "--trace-saif",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--output-split", "20000", "--output-split-cfuncs", "1000", "--output-split-ctrace", "1000",
               "--prefix", "Vbench", "--top-module", design["bench_top"], "-o", "capture", "--Mdir", obj,
               "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0"] + sources

    # rebuild only when a source or the command changed
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        with open(need_file(path, "simulation source"), "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(obj, "sources.sha256")
    binary = os.path.join(obj, "capture")
    if os.path.isfile(binary) and read_stamp(stamp) == digest.hexdigest():
        say(f"capture model is up to date in {obj}")
        return binary, digest.hexdigest()
    if shutil.which("verilator") is None:
        raise PowerError("verilator is not on PATH")
    shutil.rmtree(obj, ignore_errors=True)
    os.makedirs(obj)
    say(f"building the capture model in {obj} (a few minutes)")
    run(command, os.path.join(obj, "build.log"), timeout)
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest() + "\n")
    return binary, digest.hexdigest()


def read_stamp(path):
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        return handle.read().strip()


def simulate(binary, plusargs, log, timeout):
    run([binary] + plusargs, log, timeout)
    with open(log) as handle:
        text = handle.read()
    if "BENCH FAIL" in text:
        line = next(line for line in text.splitlines() if "BENCH FAIL" in line)
        raise PowerError(f"the bench failed: {line.strip()}, see {log}")
    return text


# activity


SAIF_NET = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)$")
ARRAY_BIT = re.compile(r"(.*)\[(\d+)\]\[(\d+)\]")
TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def read_saif(path):
    # return the duration, the time unit in seconds and each net as (scopes, name, T1, TC)
    blocks = []
    scopes = []
    nets = []
    header = {}
    with open(need_file(path, "SAIF file")) as handle:
        for line in handle:
            text = line.strip()
            match = SAIF_NET.match(text)
            if match:
                nets.append((tuple(scopes), match.group(1), int(match.group(3)), int(match.group(4))))
            elif text.startswith("(INSTANCE "):
                blocks.append("instance")
                scopes.append(text.split()[1])
            elif text in ("(NET", "(SAIFILE"):
                blocks.append(text)
            elif text == ")" and blocks:
                if blocks.pop() == "instance":
                    scopes.pop()
            elif text.startswith(("(DURATION ", "(TIMESCALE ")):
                key, value = text[1:-1].split(None, 1)
                header[key] = value.strip()
    if "DURATION" not in header or blocks:
        raise PowerError(f"{path} is not a complete SAIF file")
    scale = re.fullmatch(r"(1|10|100)\s*(s|ms|us|ns|ps|fs)", header.get("TIMESCALE", "1ns"))
    if not scale:
        raise PowerError(f"unknown time scale in {path}")
    unit = int(scale.group(1)) * TIME_UNITS[scale.group(2)]
    return int(header["DURATION"]), unit, nets


def window_activity(earlier_path, later_path, scope, table_path, saif_path, enables_path):
    # The window is the difference of two runs that both traced from time zero.
    start, unit, earlier_nets = read_saif(earlier_path)
    end, later_unit, later_nets = read_saif(later_path)
    if unit != later_unit or end <= start:
        raise PowerError(f"{earlier_path} and {later_path} do not bound a window")
    window = end - start
    seconds = window * unit
    earlier = {(scopes, name): (high, toggles) for scopes, name, high, toggles in earlier_nets}
    scope = tuple(scope.split("."))
    nets = []
    for scopes, name, high, toggles in later_nets:
        if scopes[:len(scope)] != scope:
            continue
        if (scopes, name) not in earlier:
            raise PowerError(f"{'.'.join(scopes)}.{name} is missing from {earlier_path}")
        high_before, toggles_before = earlier[(scopes, name)]
        high -= high_before
        toggles -= toggles_before
        if toggles < 0 or not 0 <= high <= window:
            raise PowerError(f"{'.'.join(scopes)}.{name} has no consistent activity in the window")
        nets.append((scopes, name, high, toggles))
    if not nets:
        raise PowerError(f"no activity below scope {'.'.join(scope)} in {later_path}")
    write_saif(saif_path, unit, window, nets)

    # write the table for the netlist, keyed by the path below the scope
    rows = [(".".join(scopes[len(scope):] + (name.replace("\\", ""),)), toggles / seconds, high / window)
            for scopes, name, high, toggles in nets]
    with gzip.open(table_path, "wt") as table:
        for key, density, duty in rows + array_aliases(rows):
            table.write(f"{key}\t{density:.6g}\t{duty:.6g}\n")

    # keep the bank enables' counts, over the window and from time zero
    enables = {"unit_s": unit, "window": {"duration": window, "nets": {}},
               "from_start": {"duration": end, "nets": {}}}
    for scopes, name, high, toggles in later_nets:
        key = ".".join(scopes[len(scope):] + (name.replace("\\", ""),))
        if scopes[:len(scope)] != scope or not BANK_ENABLE.fullmatch(key):
            continue
        high_before, toggles_before = earlier[(scopes, name)]
        enables["window"]["nets"][key] = [high - high_before, toggles - toggles_before]
        enables["from_start"]["nets"][key] = [high, toggles]
    with open(enables_path, "w") as handle:
        json.dump(enables, handle, indent=1)
    return len(rows), seconds


def write_saif(path, unit, window, nets):
    # nets come in the order of the traced file, each scope's nets together
    open_scopes = []
    net_block = False
    with gzip.open(path, "wt") as saif:
        saif.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n'
                   f"(TIMESCALE {round(unit / 1e-12)} ps)\n(DURATION {window})\n")
        for scopes, name, high, toggles in nets + [((), None, 0, 0)]:
            if list(scopes) != open_scopes:
                if net_block:
                    saif.write(" " * (len(open_scopes) + 1) + ")\n")
                    net_block = False
                common = 0
                while common < min(len(scopes), len(open_scopes)) and scopes[common] == open_scopes[common]:
                    common += 1
                while len(open_scopes) > common:
                    saif.write(" " * len(open_scopes) + ")\n")
                    open_scopes.pop()
                for level in scopes[common:]:
                    open_scopes.append(level)
                    saif.write(" " * len(open_scopes) + f"(INSTANCE {level}\n")
            if name is None:
                break
            if not net_block:
                saif.write(" " * (len(open_scopes) + 1) + "(NET\n")
                net_block = True
            saif.write(" " * (len(open_scopes) + 2)
                       + f"({name} (T0 {window - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
        saif.write(")\n")


def array_aliases(rows):
    # Synthesis turns some unpacked arrays into one vector and numbers its bits
    # across the elements, so sub_y[1][0] of a 32-bit array becomes sub_y[32],
    # and some become base[0][index]. Those names are added where the RTL has
    # no signal of the same name.
    widths = {}
    for key, density, duty in rows:
        match = ARRAY_BIT.fullmatch(key)
        if match:
            elements = widths.setdefault(match.group(1), {})
            elements[int(match.group(2))] = max(elements.get(int(match.group(2)), 0), int(match.group(3)) + 1)
    keys = {key for key, density, duty in rows}
    aliases = []
    for key, density, duty in rows:
        match = ARRAY_BIT.fullmatch(key)
        if not match or len(set(widths[match.group(1)].values())) != 1:
            continue
        base, element, bit = match.group(1), int(match.group(2)), int(match.group(3))
        index = element * widths[base][element] + bit
        for alias in (f"{base}[{index}]", f"{base}[0][{index}]"):
            if alias not in keys:
                aliases.append((alias, density, duty))
                keys.add(alias)
    return aliases


def find_window(binary, plusargs, scenario, work, timeout):
    # run the bench once without tracing to learn its steady window
    text = simulate(binary, plusargs, os.path.join(work, "bench.log"), timeout)
    if "BENCH PASS" not in text:
        raise PowerError(f"the {scenario} run did not pass, see {work}/bench.log")
    window = dict((name, float(value)) for name, value in FIGURE.findall(text))
    if set(window) != {"power_from_ns", "power_to_ns"} or window["power_to_ns"] <= window["power_from_ns"]:
        raise PowerError(f"the {scenario} run printed no power window")
    return window


def trace_jobs(binary, dut, plusargs, window, work):
    # one run traces up to the start of the window, the other up to its end
    jobs = []
    for end, name in (("power_from_ns", "start"), ("power_to_ns", "end")):
        stop_ps = round(window[end] * 1000)
        jobs.append(([binary] + plusargs + [f"+saif_file={work}/{name}.saif", f"+saif_scope={dut}",
                                            f"+saif_stop_ps={stop_ps}"], os.path.join(work, f"{name}.log")))
    return jobs


def run_parallel(jobs, limit, timeout):
    # at most limit simulations at a time, each on one thread
    pending = list(jobs)
    running = []
    while pending or running:
        while pending and len(running) < limit:
            command, log = pending.pop(0)
            handle = open(log, "w")
            running.append((subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT), handle, log,
                            time.time()))
        time.sleep(0.5)
        for entry in list(running):
            process, handle, log, begun = entry
            if process.poll() is None and time.time() - begun < timeout:
                continue
            if process.poll() is None:
                process.kill()
                process.wait()
            handle.close()
            running.remove(entry)
            with open(log) as text:
                body = text.read()
            if process.returncode != 0 or "BENCH FAIL" in body:
                for other, other_handle, other_log, other_begun in running:
                    other.kill()
                    other.wait()
                    other_handle.close()
                raise PowerError(f"a traced run failed (exit {process.returncode}), see {log}")


# power

def read_json(path):
    # sta escapes the brackets of instance names
    with open(need_file(path, "power report")) as handle:
        text = handle.read().replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")
    try:
        return json.loads(text)
    except json.JSONDecodeError as error:
        raise PowerError(f"{path} can't be read: {error}")


def read_counts(path):
    counts = {}
    with open(need_file(path, "annotation counts")) as handle:
        for line in handle:
            key, value = line.split()
            counts[key] = int(value)
    return counts


def read_netlist_enables(path):
    # activity that sta gives each SRAM enable pin, by partition and bank
    enables = {}
    with open(need_file(path, "SRAM enable activity")) as handle:
        for line in handle:
            name, pin, density, duty, origin = line.rstrip("\n").split("\t")
            match = SRAM_INSTANCE.fullmatch(name.replace("\\", ""))
            if not match:
                raise PowerError(f"unexpected SRAM instance {name} in {path}")
            enables[(int(match.group(1)), int(match.group(2)), pin)] = (float(density), float(duty), origin)
    return enables


def scenario_power(directory):
    design = read_json(os.path.join(directory, "power.json"))
    partitions = read_json(os.path.join(directory, "partitions.json"))
    srams = read_json(os.path.join(directory, "srams.json"))
    counts = read_counts(os.path.join(directory, "annotation.txt"))
    origins = read_counts(os.path.join(directory, "origins.txt"))
    total = design["Total"]
    macro = design["Macro"]
    cells = {part: (total[part] - macro[part]) * 1e3 for part in ("internal", "switching", "leakage", "total")}
    return {"cells_mw": cells, "srams_mw": macro["total"] * 1e3, "with_srams_mw": total["total"] * 1e3,
            "partitions": {entry["name"]: entry["total"] for entry in partitions},
            "srams": {entry["name"]: entry["total"] for entry in srams}, "counts": counts, "origins": origins,
            "enables": read_netlist_enables(os.path.join(directory, "sram_enables.tsv"))}


def read_corner(log):
    with open(need_file(log, "sta log")) as handle:
        found = re.search(r"power: power: corner (\S+) at ([0-9.]+) V and ([-0-9.]+) C", handle.read())
    if not found:
        raise PowerError(f"no corner voltage and temperature in {log}")
    return found.group(1), float(found.group(2)), float(found.group(3))


# SRAM enables

def working_quads(bench_log):
    # the bench names the partitions that its stream keeps busy
    with open(need_file(bench_log, "bench log")) as handle:
        found = STREAM.findall(handle.read())
    if len(found) > 1:
        raise PowerError(f"{bench_log} names more than one stream")
    if not found:
        return set()
    bits = int(found[0], 2)
    return {quad for quad in range(len(found[0])) if bits >> quad & 1}


def bank_enables(work, period_ns):
    # cycles in which each bank's read or write enable was asserted
    with open(need_file(os.path.join(work, "enables.json"), "bank enable activity")) as handle:
        data = json.load(handle)
    cycle_units = period_ns * 1e-9 / data["unit_s"]
    banks = {}
    for span in ("window", "from_start"):
        for key, (high, toggles) in data[span]["nets"].items():
            quad, bank, kind = BANK_ENABLE.fullmatch(key).groups()
            kind = "read" if kind == "ren_in" else "write"
            banks.setdefault((int(quad), int(bank)), {})[(span, kind)] = high / cycle_units
    if not banks:
        raise PowerError(f"no bank enable activity in {work}/enables.json")
    quads = sorted({quad for quad, bank in banks})
    numbers = sorted({bank for quad, bank in banks})
    for quad in quads:
        for bank in numbers:
            if len(banks.get((quad, bank), {})) != 4:
                raise PowerError(f"bank {bank} of partition {quad} lacks enable activity in {work}/enables.json")
    return banks, quads, data["window"]["duration"] / cycle_units


def enable_rows(report, scenario, banks, quads, cycles, working, netlist, period_ns):
    # the banks of every partition that the scenario leaves idle must stay disabled
    idle = [quad for quad in quads if quad not in working]
    numbers = sorted({bank for quad, bank in banks})
    for quad in idle:
        own = [banks[(quad, bank)] for bank in numbers]
        window = sum(entry[("window", kind)] for entry in own for kind in ("read", "write"))
        from_start = sum(entry[("from_start", kind)] for entry in own for kind in ("read", "write"))
        report.add(f"{scenario}.q{quad}.idle_bank_enabled_cycles", window, "cycles", ("=", 0), 2)
        report.add(f"{scenario}.q{quad}.idle_bank_enabled_cycles_from_start", from_start, "cycles", ("=", 0), 2)
        pins = [netlist.get((quad, bank, pin)) for bank in numbers for pin in ("ren_in", "wen_in")]
        if None in pins:
            raise PowerError(f"the netlist has no enable activity for every bank of partition {quad}")
        report.add(f"{scenario}.q{quad}.idle_netlist_enable_duty", sum(duty for density, duty, origin in pins),
                   "cycles/cycle", ("=", 0), 4)
        report.add(f"{scenario}.q{quad}.idle_netlist_enable_toggles",
                   sum(density for density, duty, origin in pins) * period_ns * 1e-9, "toggles/cycle", ("=", 0), 4)
    say(f"{scenario}: working partitions {sorted(working) or 'none'}, idle {idle or 'none'},"
        f" {cycles:.0f} cycles in the window")

    # count the SRAMs that saw any access in the window
    active = sum(1 for entry in banks.values()
                 if entry[("window", "read")] > 0 or entry[("window", "write")] > 0)
    report.add(f"{scenario}.srams_active", active, "count", None, 0)
    return active


def bank_rate_rows(report, banks, quads, cycles, working):
    # at full load every bank of every partition reads and writes
    report.add(f"{FULL_LOAD}.working_partitions", len(working & set(quads)), "count", ("=", len(quads)), 0)
    numbers = sorted({bank for quad, bank in banks})
    for quad in quads:
        for kind in ("read", "write"):
            rates = {bank: banks[(quad, bank)][("window", kind)] / cycles for bank in numbers}
            least = BANK_SHARE_MIN * sum(rates.values()) / len(rates)
            for bank, rate in rates.items():
                report.add(f"{FULL_LOAD}.q{quad}.bank{bank}.{kind}_rate", rate, "per cycle",
                           (">=", max(math.floor(least * 1e4) / 1e4, 1e-4)), 4)
            say(f"{FULL_LOAD}: partition {quad} {kind}s per bank and cycle "
                + " ".join(f"{rate:.3f}" for rate in rates.values()))


# IR maps

def read_voltages(path):
    points = []
    with open(need_file(path, "voltage file")) as handle:
        header = handle.readline().strip().split(",")
        column = {name: index for index, name in enumerate(header)}
        if not {"Instance", "X location", "Y location", "Voltage"} <= set(column):
            raise PowerError(f"{path} has no instance voltages")
        for line in handle:
            fields = line.rstrip("\n").split(",")
            points.append((fields[column["Instance"]].replace("\\", ""), float(fields[column["X location"]]),
                           float(fields[column["Y location"]]), float(fields[column["Voltage"]])))
    if not points:
        raise PowerError(f"{path} holds no voltage")
    return points


def color(value):
    # dark blue through cyan, green and yellow to red
    anchors = ((0.0, (20, 20, 120)), (0.25, (0, 150, 220)), (0.5, (40, 200, 80)), (0.75, (250, 220, 0)),
               (1.0, (220, 30, 20)))
    value = min(max(value, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(anchors, anchors[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return anchors[-1][1]


def write_png(path, pixels):
    # pixels is a list of rows of (r, g, b)
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# a 3 x 5 font for the caption of a map
GLYPHS = {
    "0": "111 101 101 101 111", "1": "010 110 010 010 111", "2": "111 001 111 100 111",
    "3": "111 001 111 001 111", "4": "101 101 111 001 001", "5": "111 100 111 001 111",
    "6": "111 100 111 101 111", "7": "111 001 001 001 001", "8": "111 101 111 101 111",
    "9": "111 101 111 001 111", ".": "000 000 000 000 010", "-": "000 000 111 000 000",
    " ": "000 000 000 000 000", "%": "101 001 010 100 101", "m": "000 110 111 101 101",
    "V": "101 101 101 101 010", "D": "110 101 101 101 110", "S": "011 100 010 001 110",
    "x": "000 101 010 101 000", "A": "010 101 111 101 101", "Q": "010 101 101 110 011",
    "U": "101 101 101 101 111", "T": "111 010 010 010 010", "O": "111 101 101 101 111",
    "P": "110 101 110 100 100",
}


def draw_text(pixels, text, left, top, scale):
    for index, character in enumerate(text):
        for row, bits in enumerate(GLYPHS[character].split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for y in range(scale):
                        for x in range(scale):
                            pixels[top + row * scale + y][left + (index * 4 + column) * scale + x] = (0, 0, 0)


def drop_map(points, supply, net, path, caption, boxes, size_px=480):
    # Each pixel shows the worst drop of the cell pins inside it, and a macro
    # is filled with the drop at its one terminal. Empty pixels take the worst
    # of their neighbours for a few steps, and the rest stay grey.
    drops = [(x, y, supply - volts if net == "VDD" else volts) for name, x, y, volts in points]
    xs = [x for x, y, drop in drops] + [x for box in boxes.values() for x in box[0::2]]
    ys = [y for x, y, drop in drops] + [y for box in boxes.values() for y in box[1::2]]
    left, bottom = min(xs), min(ys)
    span = max(max(xs) - left, max(ys) - bottom, 1e-3)
    step = span / size_px
    width = int((max(xs) - left) / step) + 1
    height = int((max(ys) - bottom) / step) + 1
    worst = max(drop for x, y, drop in drops)
    grid = [[None] * width for _ in range(height)]
    for name, x, y, volts in points:
        if name in boxes:
            x0, y0, x1, y1 = boxes[name]
            drop = supply - volts if net == "VDD" else volts
            for row in range(height - 1 - int((y1 - bottom) / step), height - int((y0 - bottom) / step)):
                for column in range(int((x0 - left) / step), int((x1 - left) / step) + 1):
                    grid[row][column] = drop
    for x, y, drop in drops:
        column = int((x - left) / step)
        row = height - 1 - int((y - bottom) / step)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    for _ in range(3):
        filled = [row[:] for row in grid]
        for row in range(height):
            for column in range(width):
                if grid[row][column] is not None:
                    continue
                near = [grid[r][c] for r in range(max(row - 1, 0), min(row + 2, height))
                        for c in range(max(column - 1, 0), min(column + 2, width)) if grid[r][c] is not None]
                if near:
                    filled[row][column] = max(near)
        grid = filled

    # draw the caption, then the map with a scale bar from no drop to the worst
    scale = max(worst, 1e-12)
    white = (255, 255, 255)
    full_width = width + 12 + 16
    pixels = [[white] * full_width for _ in range(16)]
    draw_text(pixels, caption, 4, 3, 2)
    for row in range(height):
        line = [color(value / scale) if value is not None else (90, 90, 90) for value in grid[row]]
        line += [white] * 12 + [color(1.0 - row / max(height - 1, 1))] * 16
        pixels.append(line)
    write_png(path, pixels)
    return worst


def read_sources(generated, configured):
    # feed points from the pdn stage, or else from the sign-off configuration
    if os.path.isfile(generated):
        with open(generated, "rb") as handle:
            sources = tomllib.load(handle).get("sources", {})
        origin = generated
    else:
        with open(need_file(configured, "feed points"), "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
        origin = configured
    if not sources.get("VDD") or not sources.get("VSS"):
        raise PowerError(f"no VDD and VSS feed points in {origin}")
    return sources, origin


def ir_level(level, odb, spef, prefix, activity, macros, sources, args, tcl):
    # solve both rails of one level at the IR load and draw a map of each
    work = os.path.join(args.out, "ir")
    os.makedirs(work, exist_ok=True)
    for stale in glob.glob(os.path.join(work, f"{level}_*")):
        os.remove(stale)
    macro_file = os.path.join(work, f"{level}_macros.txt")
    with open(macro_file, "w") as handle:
        handle.write("".join(f"{name} {watts:.6g}\n" for name, watts in macros))
    source_file = os.path.join(work, f"{level}_sources.txt")
    with open(source_file, "w") as handle:
        for net, points in (sources or {}).items():
            handle.write("".join(f"{net} {layer} {x} {y}\n" for layer, x, y in points))
    env = dict(os.environ, POWER_STEP="ir", POWER_OUT=work, POWER_CORNER=args.corner, POWER_LEVEL=level,
               POWER_ODB=odb, POWER_SPEF=spef, POWER_PREFIX=prefix, POWER_ACTIVITY=activity,
               POWER_MACROS=macro_file, POWER_SOURCES=source_file if sources else "",
               POWER_SCALE=str(IR_LOAD_SCALE), POWER_MATCH_MIN=str(REGISTER_MATCH_MIN),
               POWER_CLOCKS_BUILT="1" if args.clocks == "propagated" else "0")
    if level == "qlg_top":
        env["POWER_EXTRA_LIBS"] = args.quad_lib
    log = os.path.join(work, f"{level}.log")
    say(f"IR of {level} from {odb}, log in {log}")
    tool_run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", tcl], log, args.timeout, env)
    with open(log) as handle:
        text = handle.read()
    supply = re.search(r"power: ir: corner \S+ at ([0-9.]+) V", text)
    total = re.search(r"power: ir: ([0-9.]+) mW in all, \S+ times full load, (-?[0-9.]+) mW added", text)
    solved = re.findall(r"Total power\s*:\s*([-0-9.eE+]+) W", text)
    if not supply or not total or len(solved) != 2:
        raise PowerError(f"no supply, load or solution in {log}")
    supply = float(supply.group(1))
    total_mw = float(total.group(1))

    # The solver reports only what was added to its own power, so that sum
    # shows whether every instance took its share.
    added_mw = float(total.group(2))
    for watts in solved:
        if abs(float(watts) * 1e3 - added_mw) > 0.01 * total_mw:
            raise PowerError(f"the solver took {float(watts) * 1e3:.3f} mW, not the {added_mw:.3f} mW added,"
                             f" see {log}")
    with open(need_file(os.path.join(work, f"{level}_macro_instances.txt"), "macro list")) as handle:
        boxes = {fields[0]: tuple(float(value) for value in fields[1:5]) for fields in map(str.split, handle)}
    rails = {}
    for net in ("VDD", "VSS"):
        points = read_voltages(os.path.join(work, f"{level}_{net}.voltage.csv"))
        picture = os.path.join(work, f"{level}_{net}.png")
        worst = max((supply - volts if net == "VDD" else volts) for name, x, y, volts in points)
        tag = "QUAD" if level == "qlg_quad" else "TOP"
        drop_map(points, supply, net, picture, f"{tag} {net} 0-{worst * 1e3:.1f}mV x1.25", boxes)
        cells = max((supply - volts if net == "VDD" else volts) for name, x, y, volts in points
                    if name not in boxes)
        rails[net] = {"drop_mv": worst * 1e3, "drop_pct": 100.0 * worst / supply, "cells_drop_mv": cells * 1e3,
                      "cells_drop_pct": 100.0 * cells / supply, "map": picture}
        say(f"IR of {level} {net} at {IR_LOAD_SCALE} times full load: worst {worst * 1e3:.2f} mV"
            f" ({100.0 * worst / supply:.3f}% of {supply} V), {cells * 1e3:.2f} mV at the standard cells,"
            f" map in {picture}")
    return {"supply": supply, "power_mw": total_mw, "rails": rails}


def tool_run(command, log, timeout, env):
    # run sta or openroad, echo its progress lines and keep the whole log
    reason = None
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=env)
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            handle.write(line)
            if line.startswith("power: ") or "[ERROR" in line or line.startswith("Error"):
                print(f"  {line.rstrip()}", flush=True)
            if line.startswith("power: ") and ": FAIL " in line:
                reason = re.sub(r" \(\d+ s\)$", "", line.strip().split(": FAIL ", 1)[1])
        process.wait()
        watchdog.cancel()
    if process.returncode != 0:
        raise PowerError(f"{reason or f'{command[0]} exited with {process.returncode}'}, see {log}")


def measure(args, report, summary):
    tcl = os.path.join(SCRIPTS, "power_scenarios.tcl")
    if FULL_LOAD not in args.scenarios:
        raise PowerError(f"the ratios need the {FULL_LOAD} scenario")

    # check the inputs before the long steps
    design = read_design(args.design)
    dut = args.dut or find_dut(design["bench"], design["top"], design["bench_top"])
    period_ns = design["period_ns"]
    say(f"bench {design['bench_top']}, DUT {dut}, core_clk {period_ns} ns, corner {args.corner}")
    inputs = [("partition netlist", args.quad_netlist), ("top netlist", args.top_netlist),
              ("partition SPEF", args.quad_spef), ("top SPEF", args.top_spef), ("SRAM model", args.macro_model)]
    if not args.no_ir:
        inputs += [("partition database", args.quad_odb), ("top database", args.top_odb),
                   ("partition Liberty", args.quad_lib)]
    for what, path in inputs:
        need_file(path, what)
    for tool in ("verilator", "sta", "openroad"):
        if shutil.which(tool) is None:
            raise PowerError(f"{tool} is not on PATH")
    summary.update({"corner": args.corner, "dut": dut, "scenarios": {}})

    # simulate each scenario and keep the activity of its window
    binary, model = build_capture(design, args.capture or os.path.join(args.out, "capture"), args.macro_model,
                                  args.timeout)
    jobs = []
    traced = []
    for scenario in args.scenarios:
        work = os.path.join(args.out, scenario)
        os.makedirs(work, exist_ok=True)
        for name in POWER_OUTPUTS:
            if os.path.exists(os.path.join(work, name)):
                os.remove(os.path.join(work, name))

        # keep the activity of an earlier run of the same model, scenario and scope
        plusargs = scenario_plusargs(design["plusargs"], scenario)
        stamp = hashlib.sha256(" ".join([model, dut] + plusargs).encode()).hexdigest()
        stamp_file = os.path.join(work, "activity.stamp")
        if all(os.path.isfile(os.path.join(work, name)) for name in ACTIVITY_OUTPUTS) \
                and read_stamp(stamp_file) == stamp:
            say(f"{scenario}: activity is up to date in {work}")
            continue
        if os.path.exists(stamp_file):
            os.remove(stamp_file)
        window = find_window(binary, plusargs, scenario, work, args.timeout)
        cycles = (window["power_to_ns"] - window["power_from_ns"]) / period_ns
        say(f"{scenario}: bench passed, window {window['power_from_ns']:.1f} to {window['power_to_ns']:.1f} ns"
            f" ({cycles:.0f} core cycles)")
        jobs += trace_jobs(binary, dut, plusargs, window, work)
        traced.append((scenario, stamp))
    if jobs:
        say(f"tracing {len(jobs)} runs from time zero to each end of the windows")
        run_parallel(jobs, 4, args.timeout)
    for scenario, stamp in traced:
        work = os.path.join(args.out, scenario)
        rows, seconds = window_activity(os.path.join(work, "start.saif"), os.path.join(work, "end.saif"), dut,
                                        os.path.join(work, "activity.tsv.gz"), os.path.join(work, "activity.saif.gz"),
                                        os.path.join(work, "enables.json"))
        os.remove(os.path.join(work, "start.saif"))
        os.remove(os.path.join(work, "end.saif"))
        with open(os.path.join(work, "activity.stamp"), "w") as handle:
            handle.write(stamp + "\n")
        say(f"{scenario}: {rows} signal bits over {seconds * 1e9:.1f} ns in {work}/activity.saif.gz")

    # read the bank enables of each scenario
    enables = {}
    for scenario in args.scenarios:
        work = os.path.join(args.out, scenario)
        banks, quads, cycles = bank_enables(work, period_ns)
        enables[scenario] = (banks, quads, cycles, working_quads(os.path.join(work, "bench.log")))

    # annotate the netlists and report power
    env = dict(os.environ, POWER_STEP="power", POWER_OUT=args.out, POWER_CORNER=args.corner,
               POWER_QUAD_NETLIST=args.quad_netlist, POWER_TOP_NETLIST=args.top_netlist,
               POWER_QUAD_SPEF=args.quad_spef, POWER_TOP_SPEF=args.top_spef,
               POWER_SCENARIOS=" ".join(args.scenarios), POWER_MATCH_MIN=str(REGISTER_MATCH_MIN),
               POWER_CLOCKS_BUILT="1" if args.clocks == "propagated" else "0")
    log = os.path.join(args.out, "sta.log")
    say(f"power in sta, log in {log}")
    tool_run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", tcl], log, args.timeout, env)
    results = {scenario: scenario_power(os.path.join(args.out, scenario)) for scenario in args.scenarios}

    # check that the power was found at the specification's corner
    corner, volts, celsius = read_corner(log)
    say(f"standard cells at {corner}, {volts} V and {celsius} C")
    report.add("corner.supply", volts, "V", ("=", SPEC_CORNER["volts"]), 2)
    report.add("corner.temperature", celsius, "C", ("=", SPEC_CORNER["celsius"]), 0)

    # print the annotation
    for scenario, result in results.items():
        counts = result["counts"]
        share = counts["registers_matched"] / max(counts["registers"], 1)
        origins = result["origins"]
        say(f"{scenario}: {counts['registers_matched']} of {counts['registers']} registers ({100 * share:.1f}%),"
            f" {counts['nets_matched']} nets and {counts['ports_matched']} of {counts['ports']} input ports matched,"
            f" {counts['ties']} tie outputs held")
        say(f"{scenario}: of {counts['drivers']} driver pins {origins.get('user', 0)} annotated,"
            f" {origins.get('propagated', 0)} propagated, "
            + ", ".join(f"{number} {origin}" for origin, number in sorted(origins.items())
                        if origin not in ("user", "propagated")))

    # report each scenario's power, its ratio to full load and its SRAM enables
    full = results[FULL_LOAD]["cells_mw"]["total"]
    for scenario in args.scenarios:
        result = results[scenario]
        cells = result["cells_mw"]
        banks, quads, cycles, working = enables[scenario]
        counts = result["counts"]
        report.add(f"{scenario}.window", cycles, "cycles", None, 0)
        report.add(f"{scenario}.registers_matched", 100.0 * counts["registers_matched"] / max(counts["registers"], 1),
                   "%", (">=", 100 * REGISTER_MATCH_MIN), 1)
        report.add(f"{scenario}.cells_power", cells["total"], "mW", None, 3)
        for part in ("internal", "switching", "leakage"):
            report.add(f"{scenario}.cells_{part}", cells[part], "mW", None, 3)
        ratio = 100.0 * cells["total"] / full
        limit = RATIO_LIMIT_PCT.get(scenario)
        if limit is not None:
            report.add(f"{scenario}.cells_ratio", ratio, "%", ("<=", limit), 2)
        if scenario == FULL_LOAD:
            bank_rate_rows(report, banks, quads, cycles, working)
        active = enable_rows(report, scenario, banks, quads, cycles, working, result["enables"], period_ns)
        srams = len(banks)
        spec_mw = active * SRAM_ACTIVE_MW + (srams - active) * SRAM_DISABLED_MW
        report.add(f"{scenario}.sram_power_liberty", result["srams_mw"], "mW", None, 3)
        report.add(f"{scenario}.sram_power_counted", spec_mw, "mW", None, 1)
        say(f"{scenario}: standard cells {cells['total']:.3f} mW ({ratio:.2f}% of full load), SRAMs"
            f" {result['srams_mw']:.3f} mW by their Liberty and {spec_mw:.1f} mW counted, {active} of {srams} active")
        summary["scenarios"][scenario] = {
            "power_mw": cells, "ratio_pct": ratio, "limit_pct": limit,
            "result": "-" if limit is None else ("pass" if ratio <= limit else "MISS"),
            "with_srams_mw": result["with_srams_mw"], "srams_liberty_mw": result["srams_mw"],
            "srams_counted_mw": spec_mw, "srams_active": active, "window_cycles": cycles,
            "working_partitions": sorted(working), "annotation": counts}
    if args.no_ir:
        return

    # load both levels at full load, each SRAM by its own enables
    banks, quads, cycles, working = enables[FULL_LOAD]
    partitions = results[FULL_LOAD]["partitions"]
    liberty_srams = results[FULL_LOAD]["srams"]
    sram_mw = {key: SRAM_ACTIVE_MW if entry[("window", "read")] > 0 or entry[("window", "write")] > 0
               else SRAM_DISABLED_MW for key, entry in banks.items()}
    cells_w = {}
    for quad in quads:
        name = f"g_quad[{quad}].u_quad"
        if name not in partitions:
            raise PowerError(f"no power of partition {name} in the full-load report")
        cells_w[quad] = partitions[name] - sum(watts for sram, watts in liberty_srams.items()
                                               if sram.startswith(name + "/"))
    busiest = args.ir_partition if args.ir_partition is not None else max(quads, key=lambda quad: cells_w[quad])
    if busiest not in quads:
        raise PowerError(f"no partition {busiest} to take the activity of")
    activity = os.path.join(args.out, FULL_LOAD, "activity.tsv.gz")
    summary["ir"] = {}

    # solve the partition with the activity of its busiest copy
    macros = [(f"u_bank_{bank}/u_macro", sram_mw[(quad, bank)] * 1e-3) for quad, bank in sorted(banks)
              if quad == busiest]
    say(f"partition IR with the activity of partition {busiest}, {cells_w[busiest] * 1e3:.2f} mW of standard cells")
    summary["ir"]["qlg_quad"] = ir_level("qlg_quad", args.quad_odb, args.quad_spef, f"g_quad[{busiest}].u_quad.",
                                         activity, macros, None, args, tcl)

    # solve the top with each partition as its cells and its SRAMs
    macros = [(f"g_quad[{quad}].u_quad", cells_w[quad] + sum(sram_mw[(quad, bank)] for owner, bank in banks
                                                             if owner == quad) * 1e-3) for quad in quads]
    sources, origin = read_sources(args.sources, args.configured_sources)
    say(f"top feed points from {origin}")
    summary["ir"]["qlg_top"] = ir_level("qlg_top", args.top_odb, args.top_spef, "", activity, macros, sources,
                                        args, tcl)

    # judge each level by its share at full load and both together at the IR load
    report.add("ir.qlg_quad.activity_of_partition", busiest, "index", None, 0)
    for level, found in summary["ir"].items():
        report.add(f"ir.{level}.power_at_125pct_load", found["power_mw"], "mW", None, 2)
        for net, rail in found["rails"].items():
            report.add(f"ir.{level}.{net}.drop_mv_at_125pct_load", rail["drop_mv"], "mV", None, 2)
            report.add(f"ir.{level}.{net}.drop_pct_at_125pct_load", rail["drop_pct"], "%", None, 3)
            report.add(f"ir.{level}.{net}.drop_pct_at_full_load", rail["drop_pct"] / IR_LOAD_SCALE, "%",
                       ("<=", IR_SHARE_PCT[level]), 3)
    for net in ("VDD", "VSS"):
        both = sum(found["rails"][net]["drop_pct"] for found in summary["ir"].values())
        report.add(f"ir.both_levels.{net}.drop_pct_at_125pct_load", both, "%", ("<=", IR_BOTH_PCT), 3)


def main():
    parser = argparse.ArgumentParser(description="Power of the idle, two-quad and full-load runs on the routed "
                                                 "netlists, SRAM enables of idle partitions, and static IR maps.")
    parser.add_argument("--out", default="build/power_scenarios")
    parser.add_argument("--report", help="figure table (default OUT/report.tsv)")
    parser.add_argument("--capture", help="folder of the simulation model, shared between runs (default OUT/capture)")
    parser.add_argument("--design", default="designs/qlg_top.json")
    parser.add_argument("--macro-model", default="models/fakeregfile_128x64.v")
    parser.add_argument("--corner", default=SPEC_CORNER["corner"], choices=sorted(QUAD_VIEWS),
                        help="Liberty corner of the standard cells")
    parser.add_argument("--quad-netlist", default="build/qlg_quad/final.v")
    parser.add_argument("--top-netlist", default="build/qlg_top/final.v")
    parser.add_argument("--quad-spef", default="build/qlg_quad/final.spef")
    parser.add_argument("--top-spef", default="build/qlg_top/final.spef")
    parser.add_argument("--quad-odb", default="build/qlg_quad/final.odb")
    parser.add_argument("--top-odb", default="build/qlg_top/final.odb")
    parser.add_argument("--quad-lib", help="partition Liberty for the top's IR (default: the final view of the corner)")
    parser.add_argument("--sources", default="build/qlg_top/reports/power_sources.toml")
    parser.add_argument("--configured-sources", default="signoff/qlg_top.toml")
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated",
                        help="ideal for netlists without a clock tree")
    parser.add_argument("--scenarios", nargs="+", default=list(SCENARIOS), choices=SCENARIOS)
    parser.add_argument("--dut", help="scope of the activity in the bench (default: found in the bench)")
    parser.add_argument("--ir-partition", type=int, help="partition whose activity the partition's IR map uses "
                                                         "(default: the one with the most standard-cell power)")
    parser.add_argument("--no-ir", action="store_true")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()
    if args.quad_lib is None:
        args.quad_lib = f"build/qlg_quad/views/final/qlg_quad_{QUAD_VIEWS[args.corner]}.lib"
    os.makedirs(args.out, exist_ok=True)
    report_path = args.report or os.path.join(args.out, "report.tsv")
    for stale in (report_path, os.path.join(args.out, "summary.txt"), os.path.join(args.out, "summary.json")):
        if os.path.exists(stale):
            os.remove(stale)

    report = Report()
    summary = {}
    error = None
    try:
        measure(args, report, summary)
    except PowerError as caught:
        error = str(caught)
    except (KeyError, IndexError, ValueError) as caught:
        error = f"a report could not be read ({type(caught).__name__}: {caught})"

    # print and keep the figures, failing on any miss or on a run that stopped
    rows = report.write(report_path, error is None)
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    lines = ["  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip() for row in rows]
    if len(summary.get("ir", {})) == 2:
        lines.append(f"IR maps in {os.path.join(args.out, 'ir')}, drawn at {IR_LOAD_SCALE} times full load.")
    lines.append(f"Standard cells at {args.corner}. The SRAMs' Liberty is typical only, so their Liberty power"
                 f" is an estimate, and IR counts {SRAM_ACTIVE_MW} mW for an active SRAM and {SRAM_DISABLED_MW} mW"
                 f" for a disabled one.")
    failures = [f"{row[0]} is {row[1]} {row[2]}, limit {row[3]}" for row in report.failures()]
    if error:
        failures.append(error)
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("power scenarios: " + ("FAIL" if failures else "PASS"))
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    summary.update({"report": report_path, "failures": failures})
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print("\n".join(lines), flush=True)
    print(f"power scenarios: figures in {report_path}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
