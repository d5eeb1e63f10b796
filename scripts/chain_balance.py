#!/usr/bin/env python3
# ------------------------------------------------------------------
# chain_balance.py      Chain lengths traced in the netlist
# ------------------------------------------------------------------

import argparse
import json
import os

from checklib import CHAIN_MAP, FINAL_DATABASE, CheckError, main, netlist_from_database, require
from netlist import Netlist, plain

SPREAD = 0.05
CHAINS = 6

# Repair buffers and delay cells may sit anywhere on a scan path
REPEATERS = ("sg13g2_buf_", "sg13g2_dlygate")


def trace_back(netlist, mux):
    # Backward from the scan output mux
    flops = []
    net = netlist.pins[mux]["A1"]
    while net in netlist.driver:
        name, pin = netlist.driver[net]
        master = netlist.masters[name]
        if pin == "Q" and "SCD" in netlist.pins[name]:
            flops.append(name)
            net = netlist.pins[name]["SCD"]
        elif master.startswith(REPEATERS):
            net = netlist.pins[name]["A"]
        elif master == "sg13g2_IOPadIn":
            return netlist.pins[name]["pad"], flops[::-1]
        else:
            raise CheckError(f"chain behind {mux} reaches {master} {name}/{pin}")
        if len(flops) > len(netlist.masters):
            raise CheckError(f"chain behind {mux} loops")
    raise CheckError(f"chain behind {mux} ends on the undriven net {net}")


def trace_forward(netlist, mux):
    # Forward to the output pad
    net = netlist.pins[mux]["X"]
    for _ in range(100):
        loads = netlist.loads.get(net, [])
        pads = [name for name, pin in loads if netlist.masters[name] == "sg13g2_IOPadOut16mA"]
        repeaters = [name for name, pin in loads if netlist.masters[name].startswith(REPEATERS)]
        if pads:
            return netlist.pins[pads[0]]["pad"]
        if len(repeaters) != 1:
            break
        net = netlist.pins[repeaters[0]]["X"]
    raise CheckError(f"{mux} reaches no output pad")


def check(args):
    require(args.chains)
    with open(args.chains) as handle:
        mapped = {chain["chain"]: chain for chain in json.load(handle)["chains"]}
    if sorted(mapped) != list(range(CHAINS)):
        raise CheckError(f"the chain map lists chains {sorted(mapped)}, not 0 to 5")
    os.makedirs(args.work, exist_ok=True)
    netlist = Netlist(args.netlist or netlist_from_database(args.database, args.work))

    failures = []
    lengths = []
    for c in range(CHAINS):
        mux = netlist.find(rf"u_core\.scan_out\[{c}\]\.u_scan_out_mux\.u_cell")
        scan_in, flops = trace_back(netlist, mux)
        scan_out = trace_forward(netlist, mux)
        chain = mapped[c]
        same = flops == [plain(name) for name in chain["flops"]]
        lengths.append(len(flops))
        print(f"chain {c}: {scan_in} to {scan_out}, {len(flops)} flops traced, {chain['length']} in the map"
              f"{'' if same else ', order differs from the map'}")
        if (scan_in, scan_out) != (f"rx_data[{4 * c}]", f"tx_data[{4 * c}]"):
            failures.append(f"chain {c} runs from {scan_in} to {scan_out}")
        if not same or chain["length"] != len(flops) or chain["group"] != c // 2:
            failures.append(f"chain {c} traced {len(flops)} flops against {chain['length']} in the map")

    scan_flops = sum(1 for master in netlist.masters.values() if master.startswith("sg13g2_sdf"))
    print(f"{scan_flops} scan flops in the netlist, {sum(lengths)} on the chains")
    if scan_flops != sum(lengths):
        failures.append(f"{scan_flops - sum(lengths)} scan flops on no chain")

    spread = max(lengths) / min(lengths) - 1 if min(lengths) else 1.0
    figure = f"lengths {', '.join(map(str, lengths))}, longest {100 * spread:.2f}% over the shortest (limit {100 * SPREAD:g}%)"
    if spread > SPREAD:
        failures.append(figure)
    return not failures, figure if not failures else "; ".join(failures)


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Traces the six scan chains in the netlist and compares their lengths.")
    parser.add_argument("--database", default=FINAL_DATABASE)
    parser.add_argument("--netlist", help="Verilog netlist, in place of the database")
    parser.add_argument("--chains", default=CHAIN_MAP)
    parser.add_argument("--work", default="build/checks/chain_balance")
    main("chain_balance", lambda: check(parser.parse_args()))
