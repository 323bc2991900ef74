#!/usr/bin/env python3
"""Hand-off views of a block: present, pins as the netlist's ports, corners, and SDC that reads alone."""
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

# nominal voltage (V) and temperature (C) of the kit's corners
CORNERS = {"slow": (0.63, 100.0), "typical": (0.70, 25.0), "fast": (0.77, 0.0)}

# clock and scan-enable value of each sign-off mode
MODES = {"func": ("clk_mem", "0"), "shift": ("scan_clk", "1")}

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL: {text}")


def netlist_ports(path, design):
    text = open(path).read()
    body = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(design), text, re.S | re.M)
    if not body:
        return None
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body.group(1), re.M):
        for name in names.replace(",", " ").split():
            name = name.lstrip("\\")
            if high == "":
                ports[name] = direction
                continue
            step = 1 if int(low) >= int(high) else -1
            for index in range(int(high), int(low) + step, step):
                ports[f"{name}[{index}]"] = direction
    return ports


def compare_pins(label, pins, ports):
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    turned = sorted(name for name in set(pins) & set(ports) if pins[name] != ports[name])
    if missing:
        fail(f"{label}: netlist ports without a pin: {len(missing)} ({', '.join(missing[:4])})")
    if extra:
        fail(f"{label}: pins that are no netlist port: {len(extra)} ({', '.join(extra[:4])})")
    if turned:
        fail(f"{label}: pins of another direction than the netlist's: {len(turned)} ({', '.join(turned[:4])})")
    return not (missing or extra or turned)


def check_lef(path, design, ports, layers, supply_names):
    text = open(path).read()
    body = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (re.escape(design), re.escape(design)), text, re.S | re.M)
    if not body:
        fail(f"{path}: no MACRO {design}")
        return
    body = body.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
    if not size or not re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
        fail(f"{path}: no CLASS BLOCK or SIZE")
    pins = {}
    supplies = set()
    pin_layers = set()
    obstruction = {}
    section = None
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            section = ("pin", words[1])
            pins[words[1]] = None
        elif words[0] == "OBS":
            section = ("obs", None)
        elif words[0] == "END" and section and (section[0] == "obs" or words[1:] == [section[1]]):
            section = None
        elif section and section[0] == "pin" and words[0] == "DIRECTION":
            pins[section[1]] = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(words[1], words[1])
        elif section and section[0] == "pin" and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            supplies.add(section[1])
        elif words[0] == "LAYER":
            layer = words[1]
            if section and section[0] == "pin":
                pin_layers.add(layer)
        elif words[0] in ("RECT", "POLYGON") and section and section[0] == "obs":
            obstruction[layer] = obstruction.get(layer, 0) + 1
    for supply in supplies:
        del pins[supply]
    if supplies != set(supply_names):
        fail(f"{path}: supply pins {' '.join(sorted(supplies)) or '(none)'}, not {' '.join(supply_names)}")
    matched = compare_pins(path, pins, ports)
    absent = [name for name in layers if not obstruction.get(name)]
    if absent:
        fail(f"{path}: no obstruction on {', '.join(absent)}")
    above = sorted(name for name in obstruction if re.fullmatch(r"M\d+", name) and name not in layers)
    if above:
        fail(f"{path}: obstructions on {', '.join(above)}, outside {layers[0]} to {layers[-1]}")
    stray = sorted(name for name in pin_layers if re.fullmatch(r"M\d+", name) and name not in layers)
    if stray:
        fail(f"{path}: pins on {', '.join(stray)}, outside {layers[0]} to {layers[-1]}")
    if matched and not absent and not above and not stray:
        print(f"  {os.path.basename(path)}: {size.group(1) if size else '?'} x {size.group(2) if size else '?'} um, "
              f"{len(pins)} pins as the netlist's ports, supplies {' '.join(sorted(supplies))}, "
              f"obstructions on {' '.join(layers)}")


def check_liberty(path, design, corner, ports, clock, supply_names):
    text = open(path).read()
    failed = len(failures)
    library = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)
    if not library or library.group(1) != f"{design}_{corner}":
        fail(f"{path}: library {library.group(1) if library else '(none)'}, not {design}_{corner}")
    voltage, temperature = CORNERS[corner]
    found = {}
    for key in ("nom_voltage", "nom_temperature"):
        value = re.search(r"^\s*%s\s*:\s*([-\d.]+)\s*;" % key, text, re.M)
        found[key] = float(value.group(1)) if value else None
    if found["nom_voltage"] is None or abs(found["nom_voltage"] - voltage) > 1e-6 \
            or found["nom_temperature"] is None or abs(found["nom_temperature"] - temperature) > 1e-6:
        fail(f"{path}: corner {found['nom_voltage']} V {found['nom_temperature']} C, "
             f"not the {corner} corner's {voltage} V {temperature} C")
    cell = re.search(r"^\s*cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(design), text, re.M)
    if not cell:
        fail(f"{path}: no cell {design}")
        return
    # write_timing_model lists the supplies as plain inputs
    pins = dict(re.findall(r"\bpin\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;", text[cell.end():]))
    for supply in supply_names:
        pins.pop(supply, None)
    compare_pins(path, pins, ports)
    if not re.search(r"\bpin\s*\(\s*\"?%s\"?\s*\)\s*\{[^{}]*\bclock\s*:\s*true\s*;" % re.escape(clock), text):
        fail(f"{path}: {clock} is not a clock pin")
    arcs = {kind: len(re.findall(r"timing_type\s*:\s*%s\s*;" % kind, text))
            for kind in ("setup_rising", "hold_rising", "rising_edge")}
    empty = [kind for kind, count in arcs.items() if not count]
    if empty:
        fail(f"{path}: no {', '.join(empty)} arcs")
    if len(failures) == failed:
        print(f"  {os.path.basename(path)}: {library.group(1)} at {voltage} V {temperature} C, "
              f"{len(pins)} pins as the netlist's ports, "
              f"arcs {' '.join(f'{kind} {count}' for kind, count in arcs.items())}")


SESSION = """\
{reads}
read_verilog {netlist}
link_design {design}
puts "check: reading the SDC"
read_sdc {sdc}
foreach clock [all_clocks] {{
  puts "check: clock [get_name $clock] period [get_property $clock period]"
}}
puts "check: read"
"""


def check_sdc(path, design, mode, netlist, libraries, work):
    text = open(path).read()
    failed = len(failures)
    clock, scan_enable = MODES[mode]
    outside = [line.strip() for line in text.splitlines()
               if re.match(r"\s*source\b", line) or re.search(r"\benv\s*\(|getenv|SIGNOFF_MODE", line)]
    if outside:
        fail(f"{path}: reads a file or the environment ({outside[0][:80]})")
    if not re.search(r"^set_case_analysis\s+%s\s+\[get_ports\s+\{?scan_en\}?\]" % scan_enable, text, re.M):
        fail(f"{path}: scan_en is not held at {scan_enable} for mode {mode}")

    # a fresh session with no environment, in a folder of its own
    session = os.path.abspath(os.path.join(work, f"read_{mode}.tcl"))
    reads = "\n".join(f"read_liberty {os.path.abspath(library)}" for library in libraries)
    with open(session, "w") as file:
        file.write(SESSION.format(reads=reads, netlist=os.path.abspath(netlist), design=design,
                                  sdc=os.path.abspath(path)))
    log = os.path.join(work, f"read_{mode}.log")
    with open(log, "w") as file:
        status = subprocess.run([shutil.which("sta") or "sta", "-no_init", "-no_splash", "-threads", "1", "-exit", session],
                                cwd=work, env={}, stdout=file, stderr=subprocess.STDOUT).returncode
    lines = open(log).read().splitlines()
    if "check: reading the SDC" not in lines:
        fail(f"{path}: the session stopped before the SDC (see {log})")
        return
    after = lines[lines.index("check: reading the SDC") + 1:]
    complaints = [line for line in after if re.search(r"\b(warning|error)\b", line, re.I)]
    if status != 0 or "check: read" not in after or complaints:
        fail(f"{path}: does not read cleanly alone, exit {status}, {len(complaints)} complaints "
             f"({complaints[0][:100] if complaints else 'see ' + log})")
    clocks = [line.split()[2] for line in after if line.startswith("check: clock ")]
    if clocks != [clock]:
        fail(f"{path}: clocks {' '.join(clocks) or '(none)'}, not {clock} alone")
    if len(failures) == failed:
        period = [line.split()[4] for line in after if line.startswith("check: clock ")][0]
        print(f"  {os.path.basename(path)}: reads alone with no environment, clock {clock} period {float(period):g}, "
              f"scan_en at {scan_enable}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("design")
    parser.add_argument("--views", nargs="+", required=True, help="file names the folder must hold")
    parser.add_argument("--layers", nargs="+", required=True, help="routing layers of the block")
    parser.add_argument("--clock", required=True, help="clock port")
    parser.add_argument("--supplies", nargs="+", required=True, help="supply pins")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and macro Liberty for the SDC sessions")
    parser.add_argument("--work", help="folder for the SDC sessions' scripts and logs")
    args = parser.parse_args()

    # the views every revision delivers, whatever else the folder must hold
    required = {f"{args.design}.v", f"{args.design}.lef"}
    required |= {f"{args.design}_{corner}.lib" for corner in CORNERS}
    required |= {f"{args.design}_{mode}.sdc" for mode in MODES}
    views = sorted(set(args.views) | required)

    present = []
    for name in views:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            fail(f"{path}: missing")
        elif os.path.getsize(path) == 0:
            fail(f"{path}: empty")
        else:
            present.append(name)
    print(f"  {len(present)} of {len(views)} views present and not empty")

    netlist = os.path.join(args.folder, f"{args.design}.v")
    ports = netlist_ports(netlist, args.design) if f"{args.design}.v" in present else None
    if ports is None:
        fail(f"{netlist}: no module {args.design} to hold the pins and the SDC against")
    else:
        print(f"  {args.design}.v: {len(ports)} ports")
    work = args.work or tempfile.mkdtemp(prefix="check_views_")
    os.makedirs(work, exist_ok=True)

    for name in present if ports is not None else []:
        path = os.path.join(args.folder, name)
        corner = re.fullmatch(r"%s_(\w+)\.lib" % re.escape(args.design), name)
        mode = re.fullmatch(r"%s_(\w+)\.sdc" % re.escape(args.design), name)
        if name.endswith(".lef"):
            check_lef(path, args.design, ports, args.layers, args.supplies)
        elif corner and corner.group(1) not in CORNERS:
            fail(f"{path}: no corner named {corner.group(1)}")
        elif corner:
            check_liberty(path, args.design, corner.group(1), ports, args.clock, args.supplies)
        elif mode and mode.group(1) not in MODES:
            fail(f"{path}: no sign-off mode named {mode.group(1)}")
        elif mode:
            check_sdc(path, args.design, mode.group(1), netlist, args.liberty, work)

    if failures:
        print(f"views check: {len(failures)} failures")
        sys.exit(1)
    print("views check: passed")


main()
