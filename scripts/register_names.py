#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

# the sign-off rtl check reads the RTL in these two ways, written first
FLATTEN = ("setattr -mod -unset keep_hierarchy; setattr -unset keep_hierarchy; tribuf; flatten -noscopeinfo; "
           "chformal -remove; delete t:$print")
READINGS = {
    "written": "setundef -zero t:$buf; proc -norom; {flatten}; opt_expr -keepdc; opt_clean; wreduce -keepdc; opt_clean; "
               "alumacc; memory_collect; memory_map; techmap",
    "optimised": "proc; {flatten}; synth -run coarse:fine; opt -fast -full; memory_map; opt -full; techmap",
}
STORES = ("$_DFFSR_PPP_", "$_DLATCHSR_PPP_")
NETLIST_STORE = re.compile(r"^\s*(sg13g2_(?:\w*df\w*|dl[hl]\w*))\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def fail(message):
    print(f"register_names: {message}", file=sys.stderr)
    sys.exit(1)


def kit_libraries(sources):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lib")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    libraries = [f"{platform}/sg13g2_stdcell_slow_1p08V_125C.lib", f"{platform}/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
    masters = sorted(set(re.findall(r"\bRM_IHPSG13_\w+", sources)))
    return libraries + [f"{sram}/{master}_slow_1p08V_125C.lib" for master in masters]


def netlist_registers(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    return [name.lstrip("\\") for _, name in NETLIST_STORE.findall(text)]


def rtl_registers(files, top, reading):
    try:
        sources = "".join(open(name).read() for name in files)
    except OSError as error:
        fail(f"cannot read the RTL: {error}")
    includes = " ".join(f"-I{folder}" for folder in dict.fromkeys(os.path.dirname(name) or "." for name in files))
    with tempfile.TemporaryDirectory() as folder:
        script = [f"read_liberty -lib {library}" for library in kit_libraries(sources)]
        script += [f"read_slang --top {top} --single-unit --keep-hierarchy --compat=vcs --timescale 1ns/1ps "
                   f"--ignore-assertions --ignore-timing --unroll-limit 200000 {includes} {' '.join(files)}",
                   f"hierarchy -top {top}",
                   READINGS[reading].format(flatten=FLATTEN),
                   "setattr -unset init -unset src -unset hdlname",
                   "dfflegalize -cell $_DFFSR_PPP_ x -cell $_DLATCHSR_PPP_ x",
                   "techmap",
                   "opt_clean",
                   "rename -enumerate",
                   f"write_json {folder}/rtl.json"]
        with open(f"{folder}/read.ys", "w") as handle:
            handle.write("\n".join(script) + "\n")
        try:
            run = subprocess.run(["yosys", "-q", "-l", f"{folder}/read.log", "-s", f"{folder}/read.ys"],
                                 stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        except OSError as error:
            fail(f"cannot run yosys: {error}")
        if run.returncode:
            log = open(f"{folder}/read.log").read().splitlines()
            errors = [line.strip() for line in log if "error" in line.lower()] or [f"exit {run.returncode}"]
            fail(f"yosys cannot read the RTL: {errors[0]}")
        module = json.load(open(f"{folder}/rtl.json"))["modules"].get(top)
    if module is None:
        fail(f"no module {top} in the RTL")

    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name") or re.search(r"(^|\.)_\d+_$", name):
            continue
        bits, offset = net["bits"], net.get("offset", 0)
        for position, bit in enumerate(bits):
            if len(bits) == 1:
                names[bit].append(name)
            else:
                index = offset + (len(bits) - 1 - position if net.get("upto") else position)
                names[bit].append(f"{name}[{index}]")
    return {cell: sorted(names[info["connections"]["Q"][0]]) for cell, info in module["cells"].items()
            if info["type"] in STORES}


def bare(name):
    return name[:-4] if name.endswith("_reg") else name


def groups(names):
    counts = collections.Counter(re.sub(r"\[\d+\]", "[*]", name) for name in names)
    return sorted(counts.items(), key=lambda item: (-item[1], item[0]))


def main():
    parser = argparse.ArgumentParser(description="Pair the RTL's registers with a netlist's flip-flops by name.")
    parser.add_argument("netlist", help="gate-level netlist (.v)")
    parser.add_argument("rtl", nargs="+", help="RTL files in the order of RTL_FILES")
    parser.add_argument("--top", default="hanoi")
    parser.add_argument("--reading", choices=sorted(READINGS), default="written",
                        help="how the RTL is read before its registers are named (default: written)")
    parser.add_argument("--all", action="store_true", help="list every unpaired name below its group")
    arguments = parser.parse_args()

    instances = netlist_registers(arguments.netlist)
    spares = [name for name in instances if name.startswith("spare")]
    instances = [name for name in instances if not name.startswith("spare")]
    if not instances:
        fail(f"no flip-flops or latches in {arguments.netlist}")
    registers = rtl_registers(arguments.rtl, arguments.top, arguments.reading)
    if not registers:
        fail("no registers in the RTL")

    owners = collections.defaultdict(list)
    for register, names in registers.items():
        for name in names:
            owners[name].append(register)
    paired, netlist_only = set(), []
    for instance in instances:
        partner = next((register for name in dict.fromkeys([instance, bare(instance)])
                        for register in owners[name] if register not in paired), None)
        if partner is None:
            netlist_only.append(bare(instance))
        else:
            paired.add(partner)
    rtl_only = [min(names, key=lambda name: (name.count("."), name)) if names else register
                for register, names in registers.items() if register not in paired]

    print(f"{len(paired):8d}  registers paired by name")
    print(f"{len(rtl_only):8d}  RTL registers without a name partner")
    print(f"{len(netlist_only):8d}  netlist registers without a name partner")
    print(f"{len(spares):8d}  spare netlist registers, not paired")
    for title, names in (("RTL only", rtl_only), ("netlist only", netlist_only)):
        if names:
            print(f"\n{title}")
            for group, count in groups(names):
                print(f"{count:8d}  {group}")
                if arguments.all:
                    pattern = re.compile(re.escape(group).replace(r"\[\*\]", r"\[\d+\]") + "$")
                    print("\n".join(f"          {name}" for name in sorted(names) if pattern.match(name)))


if __name__ == "__main__":
    main()
