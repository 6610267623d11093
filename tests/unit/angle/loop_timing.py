#!/usr/bin/env python3
"""Vectoring loop synthesis and timing."""

import glob
import gzip
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "angle", "timing")

PERIOD = 900.9
ABC_DELAY = int(os.environ.get("LOOP_ABC_DELAY", "900"))
UNCERTAINTY = 27.0
FLOP_OVERHEAD = 60.0

# Map the loop's logic to SLVT and its flops to LVT, the base flavour
COMBINATIONAL = ["AO", "OA", "SIMPLE", "INVBUF"]
FLAVOURS = os.environ.get("LOOP_FLAVOURS", "SLVT").split(",")
LOOP_SOURCES = ["cbf_vectoring_loop.v", "cbf_prefix_adder.v"]
ENGINE_SOURCES = LOOP_SOURCES + [
    "cbf_angle_engine.v", "cbf_rotation_follower.v", "cbf_quadrant_select.v",
    "cbf_quadrant_rotate.v", "cbf_gain_correct.v", "cbf_operand_scale.v",
    "cbf_scale_back.v", "cbf_bit_length.v", "cbf_phi_quantize.v",
    "cbf_psi_quantize.v", "cbf_angle_packer.v"]
DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*"]


def library_copies():
    """Unpacked copies of the SS Liberty files in the build folder."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("FLOW_HOME is not set")
    source = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    target = os.path.join(BUILD, "lib")
    os.makedirs(target, exist_ok=True)
    combinational = []
    for flavour in FLAVOURS:
        for family in COMBINATIONAL:
            matches = glob.glob(os.path.join(
                source, "asap7sc7p5t_%s_%s_SS_nldm_*.lib*" % (family, flavour)))
            if len(matches) != 1:
                sys.exit("no single SS Liberty file for %s %s" % (family, flavour))
            combinational.append(unpack(matches[0], target))
    sequential = glob.glob(os.path.join(source, "asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib"))
    if len(sequential) != 1:
        sys.exit("no single SS sequential Liberty file")
    return combinational, unpack(sequential[0], target)


def unpack(path, target):
    name = os.path.basename(path)
    if name.endswith(".gz"):
        name = name[:-3]
        destination = os.path.join(target, name)
        if not os.path.exists(destination):
            with gzip.open(path, "rb") as source, open(destination, "wb") as copy:
                shutil.copyfileobj(source, copy)
    else:
        destination = os.path.join(target, name)
        if not os.path.exists(destination):
            shutil.copy(path, destination)
    return destination


def run(command, log):
    print("running: %s" % " ".join(command))
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                cwd=BUILD, timeout=900)
    if result.returncode != 0:
        sys.exit("%s failed, see %s" % (command[0], log))


def engine_size(combinational, sequential):
    """Cell count of the whole engine with the same mapping."""
    liberty_options = " ".join("-liberty %s" % path for path in combinational + [sequential])
    dont_use = " ".join("-dont_use %s" % cell for cell in DONT_USE)
    lines = ["read_verilog %s" % os.path.join(ROOT, "rtl", name) for name in ENGINE_SOURCES]
    lines += ["read_liberty -lib %s" % path for path in combinational + [sequential]]
    # Let the mapper buffer high-fanout nets, as the flow would
    constraints = os.path.join(BUILD, "engine.constr")
    with open(constraints, "w") as handle:
        handle.write("set_driving_cell BUFx4_ASAP7_75t_SL\nset_load 1.0\n")
    lines += [
        "synth -top cbf_angle_engine -flatten",
        "dfflibmap -liberty %s %s" % (sequential, dont_use),
        "abc -D %d -constr %s %s %s" % (ABC_DELAY, constraints, liberty_options, dont_use),
        "rename -wire t:*DFF*",
        "opt_clean -purge",
        "tee -o %s stat %s" % (os.path.join(BUILD, "engine_stat.txt"), liberty_options),
        "write_verilog -noattr %s" % os.path.join(BUILD, "cbf_angle_engine.v"),
    ]
    script = os.path.join(BUILD, "engine.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    run(["yosys", "-q", "-l", os.path.join(BUILD, "engine.log"), "-s", script],
        os.path.join(BUILD, "engine.out"))
    with open(os.path.join(BUILD, "engine_stat.txt")) as handle:
        text = handle.read()
    cells = re.search(r"^\s+(\d+)\s+\S+\s+cells$", text, re.M)
    flops = sum(int(count) for count in re.findall(r"^\s+(\d+)\s+\S+\s+DFF\S+$", text, re.M))
    area = re.search(r"Chip area for module '\\cbf_angle_engine': ([\d.]+)", text)
    if not (cells and area):
        print("engine statistics not found in %s" % os.path.join(BUILD, "engine_stat.txt"))
        return False
    print("FIGURE engine_cells %s" % cells.group(1))
    print("FIGURE engine_flops %d" % flops)
    print("FIGURE engine_area_um2 %.0f" % float(area.group(1)))

    # Time the whole engine, inputs and outputs given half the cycle
    netlist = os.path.join(BUILD, "cbf_angle_engine.v")
    with open(netlist) as handle:
        text = handle.read()
    with open(netlist, "w") as handle:
        handle.write(re.sub(r"\bsigned\s+", "", text))
    lines = ["read_liberty %s" % path for path in combinational + [sequential]]
    lines += [
        "read_verilog %s" % netlist,
        "link_design cbf_angle_engine",
        "create_clock -name core_clk -period %.1f [get_ports clk]" % PERIOD,
        "set_clock_uncertainty -setup %.1f [get_clocks core_clk]" % UNCERTAINTY,
        "set_input_delay 450 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]",
        "set_output_delay 450 -clock core_clk [all_outputs]",
        "set_load 2.0 [all_outputs]",
        "puts \"REGISTER_PATH\"",
        "report_checks -path_delay max -from [all_registers -clock_pins] "
        "-to [all_registers -data_pins] -digits 1",
        "report_wns -digits 1",
    ]
    script = os.path.join(BUILD, "engine_sta.tcl")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\nexit\n")
    log = os.path.join(BUILD, "engine_sta.log")
    run(["sta", "-no_init", "-exit", script], log)
    with open(log) as handle:
        report = handle.read().split("REGISTER_PATH", 1)[-1]
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack", report, re.M)
    start = re.search(r"Startpoint: (\S+)", report)
    end = re.search(r"Endpoint: (\S+)", report)
    if not (slack and start and end):
        print("register path not found in %s" % log)
        return False
    print("worst register path %s -> %s" % (start.group(1), end.group(1)))
    print("FIGURE engine_register_slack_ps %s" % slack.group(1))
    return float(slack.group(1)) >= 0


def main():
    os.makedirs(BUILD, exist_ok=True)
    combinational, sequential = library_copies()
    if "--engine" in sys.argv[1:]:
        good = engine_size(combinational, sequential)
        print("PASS" if good else "FAIL")
        return 0 if good else 1
    netlist = os.path.join(BUILD, "cbf_vectoring_loop.v")

    # Synthesis script
    liberty_options = " ".join("-liberty %s" % path for path in combinational + [sequential])
    dont_use = " ".join("-dont_use %s" % cell for cell in DONT_USE)
    lines = ["read_verilog %s" % os.path.join(ROOT, "rtl", name) for name in LOOP_SOURCES]
    lines += ["read_liberty -lib %s" % path for path in combinational + [sequential]]
    lines += [
        "synth -top cbf_vectoring_loop -flatten",
        "dfflibmap -liberty %s %s" % (sequential, dont_use),
        "abc -D %d %s %s" % (ABC_DELAY, liberty_options, dont_use),
        "rename -wire t:*DFF*",
        "opt_clean -purge",
        "stat %s" % liberty_options,
        "write_verilog -noattr %s" % netlist,
    ]
    script = os.path.join(BUILD, "synth.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    run(["yosys", "-q", "-l", os.path.join(BUILD, "synth.log"), "-s", script],
        os.path.join(BUILD, "yosys.out"))

    # Drop the signed keyword, which the timer's netlist reader refuses
    with open(netlist) as handle:
        text = handle.read()
    with open(netlist, "w") as handle:
        handle.write(re.sub(r"\bsigned\s+", "", text))

    # Timing script
    lines = ["read_liberty %s" % path for path in combinational + [sequential]]
    lines += [
        "read_verilog %s" % netlist,
        "link_design cbf_vectoring_loop",
        "create_clock -name core_clk -period %.1f [get_ports clk]" % PERIOD,
        "set_clock_uncertainty -setup %.1f [get_clocks core_clk]" % UNCERTAINTY,
        "set_input_delay 80 -clock core_clk [get_ports {load run}]",
        "set_input_delay 400 -clock core_clk [get_ports {load_x* load_y*}]",
        "set_output_delay 0 -clock core_clk [all_outputs]",
        "set_load 2.0 [all_outputs]",
        "puts \"LOOP_PATH\"",
        "report_checks -path_delay max -from [all_registers -clock_pins] "
        "-to [all_registers -data_pins] -format full_clock_expanded -digits 1",
        "puts \"WORST_ANY\"",
        "report_checks -path_delay max -digits 1",
        "report_wns -digits 1",
    ]
    script = os.path.join(BUILD, "sta.tcl")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\nexit\n")
    log = os.path.join(BUILD, "sta.log")
    run(["sta", "-no_init", "-exit", script], log)

    # Pull the loop path out of the report
    with open(log) as handle:
        text = handle.read()
    loop = text.split("LOOP_PATH", 1)[1].split("WORST_ANY", 1)[0]
    arrival = re.search(r"^\s*([\d.]+)\s+data arrival time", loop, re.M)
    required = re.search(r"^\s*([\d.]+)\s+data required time", loop, re.M)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack", loop, re.M)
    start = re.search(r"Startpoint: (\S+)", loop)
    end = re.search(r"Endpoint: (\S+)", loop)
    if not (arrival and required and slack and start and end):
        print("loop path not found in %s" % log)
        print("FAIL")
        return 1
    with open(os.path.join(BUILD, "synth.log")) as handle:
        synth = handle.read()
    cells = re.findall(r"^\s+(\d+)\s+[\d.]+\s+cells$", synth, re.M)
    slvt = len(re.findall(r"_ASAP7_75t_SL\b", open(netlist).read()))
    lvt = len(re.findall(r"_ASAP7_75t_L\b", open(netlist).read()))
    print("loop path %s -> %s" % (start.group(1), end.group(1)))
    print("FIGURE loop_arrival_ps %s" % arrival.group(1))
    print("FIGURE loop_required_ps %s" % required.group(1))
    print("FIGURE loop_slack_ps %s" % slack.group(1))
    print("FIGURE loop_budget_ps %.1f (period - uncertainty - flop overhead)"
          % (PERIOD - UNCERTAINTY - FLOP_OVERHEAD))
    print("abc delay target %d ps, cells SLVT %d LVT %d" % (ABC_DELAY, slvt, lvt))
    good = float(slack.group(1)) >= 0
    print("PASS" if good else "FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
