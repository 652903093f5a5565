#!/usr/bin/env python3
# Image flow settings check

import argparse
import math
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import check_lpf

# Device of the image and the utilization limit of the specification
DEVICE_FLAGS = ["--85k", "--package", "CABGA756", "--speed", "8"]
DEVICE_OPTIONS = {"--12k", "--25k", "--45k", "--85k", "--um-25k", "--um-45k", "--um-85k", "--um5g-25k",
                  "--um5g-45k", "--um5g-85k", "--package", "--speed"}
DEVICE_LUTS = 83640
LUT_SHARE = 0.75
PIN_LPF = "constraints/recorder_pins.lpf"
TIMING_LPF = "constraints/recorder_timing.lpf"
NETLIST = "build/synth/recorder_top.json"
# Options that let a run pass with a missing constraint or a failed clock
REFUSED = {"--lpf-allow-unconstrained", "--timing-allow-fail", "--force", "--out-of-context", "--ignore-loops",
           "--no-tmdriv"}


def commands(root):
    # Expand the image rules as make would run them
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result = subprocess.run(["make", "-n", "-B", "synth", "pack", "utilization", "pnr"], cwd=root,
                            capture_output=True, text=True, env=environment, timeout=120)
    if result.returncode:
        raise ValueError(f"make -n failed: {result.stderr.strip().splitlines()[-1:]}")
    text = result.stdout.replace("\\\n", " ")
    return [shlex.split(re.split(r"\s2?>|\|\|", line)[0]) for line in text.splitlines() if line.strip()]


def values(words, option):
    return [words[index + 1] for index, word in enumerate(words[:-1]) if word == option]


def tool_words(words, tool):
    # Drop environment settings ahead of the tool
    for index, word in enumerate(words):
        if os.path.basename(word) == tool:
            return words[index:]
        if "=" not in word:
            return None
    return None


def check_nextpnr(words, name, seed):
    failures = []
    device = [word for index, word in enumerate(words)
              if word in DEVICE_OPTIONS or (index and words[index - 1] in ("--package", "--speed"))]
    if device != DEVICE_FLAGS:
        failures.append(f"{name}: device options are '{' '.join(device)}', expected '{' '.join(DEVICE_FLAGS)}'")
    if sorted(values(words, "--lpf")) != sorted([PIN_LPF, TIMING_LPF]):
        failures.append(f"{name}: constraint files are {values(words, '--lpf')}, expected {PIN_LPF} and {TIMING_LPF}")
    if values(words, "--json") != [NETLIST]:
        failures.append(f"{name}: netlist is {values(words, '--json')}, expected {NETLIST}")
    refused = sorted(REFUSED & set(words))
    if refused:
        failures.append(f"{name}: refused options {', '.join(refused)}")
    if name == "pack":
        if "--pack-only" not in words:
            failures.append("pack: --pack-only is missing")
        if values(words, "--report") != ["build/synth/pack.json"]:
            failures.append(f"pack: report is {values(words, '--report')}, expected build/synth/pack.json")
    else:
        run = f"build/pnr/seed{seed}"
        expected = {"--seed": seed, "--textcfg": f"{run}/recorder_top.config", "--report": f"{run}/report.json",
                    "--log": f"{run}/nextpnr.log", "--pre-pack": "flow/pll_sites.py",
                    "--post-route": "flow/image_post_route.py"}
        for option, value in expected.items():
            if values(words, option) != [value]:
                failures.append(f"pnr: {option} is {values(words, option)}, expected {value}")
        if len(values(words, "--placer")) != 1:
            failures.append("pnr: the placer is not named, so the committed seed does not fix the placement")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check the image flow settings that make would run.")
    parser.add_argument("--root", default=".")
    options = parser.parse_args()
    report = check_lpf.Report()
    print(f"check_flow: image rules of {os.path.join(options.root, 'Makefile')}")

    # Expand the rules
    try:
        lines = commands(options.root)
        with open(os.path.join(options.root, "flow/seed")) as handle:
            seed = handle.read().strip()
    except (OSError, ValueError, subprocess.SubprocessError) as error:
        report.result("inputs", [f"{type(error).__name__}: {error}"], "")
        return report.finish()
    yosys = [words for words in (tool_words(line, "yosys") for line in lines) if words]
    nextpnr = [words for words in (tool_words(line, "nextpnr-ecp5") for line in lines) if words]
    utilization = [line for line in lines if any(word.endswith("check_utilization.py") for word in line)]

    # Synthesis
    failures = []
    if len(yosys) != 1 or len(values(yosys[0], "-p")) != 1:
        failures.append(f"expected one yosys command with a -p script, found {len(yosys)}")
    else:
        steps = [shlex.split(step) for step in values(yosys[0], "-p")[0].split(";") if step.strip()]
        reads = [step for step in steps if step[0] == "read_slang"]
        synth = [step for step in steps if step[0] == "synth_ecp5"]
        if len(reads) != 1 or values(reads[0], "-f") != ["rtl/filelist.f"] or \
                values(reads[0], "--top") != ["recorder_top"] or \
                not any(path.endswith("ecp5/cells_bb.v") for path in values(reads[0], "-v")):
            failures.append(f"read_slang must read -v cells_bb.v -f rtl/filelist.f --top recorder_top: {reads}")
        if len(synth) != 1:
            failures.append(f"expected one synth_ecp5 step, found {len(synth)}")
        else:
            for option in ("-nowidelut", "-iopad"):
                if option not in synth[0]:
                    failures.append(f"synth_ecp5 lacks {option}")
            if values(synth[0], "-top") != ["recorder_top"]:
                failures.append(f"synth_ecp5 top is {values(synth[0], '-top')}, expected recorder_top")
            if values(synth[0], "-json") != [NETLIST]:
                failures.append(f"synth_ecp5 writes {values(synth[0], '-json')}, expected {NETLIST}")
    report.result("synthesis", failures, "read_slang of rtl/filelist.f, synth_ecp5 -nowidelut -iopad")

    # Pack and place and route
    failures = []
    packs = [words for words in nextpnr if "--pack-only" in words]
    routes = [words for words in nextpnr if "--seed" in words]
    if len(nextpnr) != 2 or len(packs) != 1 or len(routes) != 1:
        failures.append(f"expected one pack run (--pack-only) and one seeded run, found {len(nextpnr)} nextpnr runs")
    for index, words in enumerate(nextpnr):
        failures += check_nextpnr(words, "pack" if words in packs else "pnr" if words in routes else f"run {index}",
                                  seed)
    report.result("nextpnr", failures, f"{' '.join(DEVICE_FLAGS)}, both LPFs, seed {seed} from flow/seed")

    # Utilization limit
    limit = math.floor(DEVICE_LUTS * LUT_SHARE)
    failures = []
    if len(utilization) != 1:
        failures.append(f"expected one utilization check, found {len(utilization)}")
    else:
        if values(utilization[0], "--lut-limit") != [str(limit)]:
            failures.append(f"LUT limit is {values(utilization[0], '--lut-limit')}, expected {limit} "
                            f"({LUT_SHARE:.0%} of {DEVICE_LUTS})")
        if "build/synth/pack.json" not in utilization[0]:
            failures.append("the utilization check does not read build/synth/pack.json")
    report.result("utilization limit", failures, f"{limit} LUTs, {LUT_SHARE:.0%} of {DEVICE_LUTS}")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
