#!/usr/bin/env python3
# Synchronous resets against the reset synchronizers

import argparse
import collections
import json
import re
import sys

FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
         "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$sr", "$ff"}
SYNC_RESET = {"$sdff", "$sdffe", "$sdffce"}
ASYNC_RESET = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
MUXES = {"$mux", "$pmux", "$bwmux"}
SYNCHRONIZER_FILE = "bcr_reset_sync.sv"


def source_file(cell):
    return cell.get("attributes", {}).get("src", "").split(":")[0].split("/")[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("top")
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    module = design["modules"].get(args.top)
    if module is None:
        print(f"FAIL: {args.top} is not in {args.netlist}")
        return 1
    cells = module["cells"]

    # names of every net bit, the plain ones first
    aliases = collections.defaultdict(list)
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                aliases[bit].append((net["hide_name"], name if len(net["bits"]) == 1 else f"{name}[{index}]"))
    ports = set(module["ports"])

    def base_name(bit, module_name=""):
        names = [name for hidden, name in aliases.get(bit, []) if not hidden] or \
                [name for hidden, name in aliases.get(bit, [])]
        if not names:
            return f"net {bit}"

        # Prefer a name inside the instance of the flop's own module, then
        # the shallowest one that is not a port of the level.
        def score(name):
            plain = re.sub(r"\[\d+\]$", "", name)
            scope = plain.rsplit(".", 1)[0] if "." in plain else ""
            instance = re.sub(r"^u_", "", scope.rsplit(".", 1)[-1])
            own = bool(module_name) and bool(instance) and instance in module_name
            return (not own, plain in ports, plain.count("."), len(plain))

        return re.sub(r"\[\d+\]$", "", min(names, key=score))

    # driver of every bit
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = name
    inputs = {bit for port in module["ports"].values() if port["direction"] == "input"
              for bit in port["bits"] if isinstance(bit, int)}

    # find the reset synchronizers
    synchronizer_flops = {name for name, cell in cells.items()
                          if cell["type"] in ASYNC_RESET and source_file(cell) == SYNCHRONIZER_FILE}
    test_muxes = {name for name, cell in cells.items()
                  if not cell["type"].startswith("$") and source_file(cell) == SYNCHRONIZER_FILE}
    def instance_of(flop):
        return base_name(cells[flop]["connections"]["Q"][0], "bcr_reset_sync").rsplit(".", 1)[0]

    instances = sorted({instance_of(name) for name in synchronizer_flops})
    print(f"{args.top}: {len(synchronizer_flops)} asynchronously cleared synchronizer flops in "
          f"{len(instances)} reset synchronizers ({', '.join(instances)}), {len(test_muxes)} test-mode cells")
    if not synchronizer_flops:
        print(f"FAIL: {args.top}: no reset synchronizer found, so nothing could be checked")
        return 1

    # The test-mode term of a mux cell is off in functional mode, where the
    # check applies, so the walk leaves out the pair that test_mode enables.
    test_mode_bits = set(module["ports"].get("test_mode", {}).get("bits", []))

    def functional_off(cell):
        off = set()
        for pair in (("A1", "A2"), ("B1", "B2")):
            if any(bit in test_mode_bits for port in pair for bit in cell["connections"].get(port, [])):
                off |= set(pair)
        return off

    # Walk the combinational cone of a bit back to flops, ports and macros.
    # Blackbox cells other than the clock gate count as logic, so the test-mode
    # mux is walked through to the stage behind it.
    cone_memo = {}

    def cone(bit):
        if bit in cone_memo:
            return cone_memo[bit]
        cone_memo[bit] = (frozenset(), frozenset())
        reached = set()
        crossed = set()
        name = driver.get(bit)
        if name is not None:
            cell = cells[name]
            kind = cell["type"]
            if kind in FLOPS or kind.startswith("ICG") or (not kind.startswith("$") and kind not in
                                                            ("AO22x1_ASAP7_75t_R", "INVx1_ASAP7_75t_R")):
                reached.add(name)
            else:
                skipped = set()
                if name in test_muxes and kind == "AO22x1_ASAP7_75t_R":
                    crossed.add(name)
                    skipped = functional_off(cell)
                for port, bits in cell["connections"].items():
                    if cell.get("port_directions", {}).get(port) == "input" and port not in skipped:
                        for other in bits:
                            if isinstance(other, int):
                                found, through = cone(other)
                                reached |= found
                                crossed |= through
        cone_memo[bit] = (frozenset(reached), frozenset(crossed))
        return cone_memo[bit]

    def bits_cone(bits):
        reached = set()
        crossed = set()
        for bit in bits:
            if isinstance(bit, int):
                found, through = cone(bit)
                reached |= found
                crossed |= through
        return reached, crossed

    # mux selects inside the data cone, for resets written as a mux
    select_memo = {}

    def data_selects(bit, seen):
        if bit in select_memo:
            return select_memo[bit]
        if bit in seen:
            return set()
        seen.add(bit)
        selects = set()
        name = driver.get(bit)
        if name is not None and cells[name]["type"].startswith("$") and cells[name]["type"] not in FLOPS:
            cell = cells[name]
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) != "input":
                    continue
                for other in bits:
                    if not isinstance(other, int):
                        continue
                    if cell["type"] in MUXES and port == "S":
                        selects.add(other)
                    else:
                        selects |= data_selects(other, seen)
        select_memo[bit] = selects
        return selects

    # check every flop outside the synchronizers
    groups = collections.defaultdict(lambda: {"flops": set(), "bits": 0, "kind": set(), "via": set(), "scopes": set()})
    checked = 0
    mux_checked = 0
    for name, cell in sorted(cells.items()):
        kind = cell["type"]
        if kind not in FLOPS or name in synchronizer_flops or kind in ASYNC_RESET:
            continue
        q_bits = cell["connections"].get("Q", [])
        if kind in SYNC_RESET:
            checked += 1
            reset_bits = [bit for bit in cell["connections"]["SRST"] if isinstance(bit, int)]
            found, through = bits_cone(reset_bits)
            pattern = "synchronous reset"
        elif kind in ("$dff", "$dffe"):
            selects = set()
            for bit in cell["connections"].get("D", []):
                if isinstance(bit, int):
                    selects |= data_selects(bit, set())
            found, through = bits_cone(selects)
            reset_bits = sorted(bit for bit in selects if cone(bit)[0] & synchronizer_flops)
            if found & synchronizer_flops:
                mux_checked += 1
            pattern = "mux on reset"
        else:
            continue
        bad = found & synchronizer_flops
        if not bad:
            continue
        synchronizer = sorted({instance_of(flop) for flop in bad})
        own_module = source_file(cell).removesuffix(".sv")
        reset_net = sorted({base_name(bit, own_module) for bit in reset_bits})
        flop_name = base_name(q_bits[0], own_module)
        scope = flop_name.rsplit(".", 1)[0] if "." in flop_name else "(top)"
        key = (re.sub(r"\[\d+\]", "[*]", scope), source_file(cell), ", ".join(reset_net), ", ".join(synchronizer))
        groups[key]["scopes"].add(scope)
        groups[key]["flops"].add(flop_name.rsplit(".", 1)[-1])
        groups[key]["bits"] += len(q_bits)
        groups[key]["kind"].add(pattern)
        groups[key]["via"] |= {mux.rsplit(".", 1)[-1] for mux in through}

    print(f"{args.top}: {checked} synchronous-reset flop cells checked, "
          f"{mux_checked} plain flops with a reset written as a mux")
    if checked == 0:
        print(f"FAIL: {args.top}: no synchronous-reset flop found, so nothing could be checked")
        return 1

    for (scope, file_name, reset_net, synchronizer), group in sorted(groups.items()):
        flops = sorted(group["flops"])
        listed = ", ".join(flops[:12]) + (f" and {len(flops) - 12} more" if len(flops) > 12 else "")
        via = f" through the test-mode mux {', '.join(sorted(group['via']))}" if group["via"] else ""
        copies = f", {len(group['scopes'])} instances" if len(group["scopes"]) > 1 else ""
        print(f"OFFENDING {args.top}/{scope} ({file_name.removesuffix('.sv')}): {group['bits']} bits "
              f"({'; '.join(sorted(group['kind']))}{copies}) reset by {reset_net} straight from "
              f"{synchronizer}{via}: {listed}")

    if groups:
        print(f"FAIL: {args.top}: {len(groups)} flop groups take their synchronous reset from a reset "
              f"synchronizer without a staging register")
        return 1
    print(f"PASS: {args.top}: every synchronous reset comes from a staging register")
    return 0


if __name__ == "__main__":
    sys.exit(main())
