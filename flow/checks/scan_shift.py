import argparse
import os
import re
import sys

import netlist
import scan_chains

TILE_CHAINS = 4
TOP_CHAINS = 21
MAX_LENGTH = 600


def stitched(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            words = [braced or bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", line)]
            if len(words) < 3:
                continue
            flops = [word.replace("\\", "") for word in words[3:]]
            if int(words[2]) != len(flops):
                raise netlist.NetlistError(f"{path}: chain {words[0]} lists {len(flops)} flops, not {words[2]}")
            chains[int(words[0])] = flops
    return chains


def compare(chains, path, indexes, failures):
    if not path or not os.path.exists(path):
        print(f"scan-shift: no stitch list{' at ' + path if path else ''}, the traced order stands alone")
        return
    listed = stitched(path)
    for index in indexes:
        if index not in listed:
            failures.append(f"chain {index} is not in {path}")
        elif listed[index] != chains[index]["flops"]:
            count = len(listed[index])
            first = next((position for position, (left, right) in enumerate(zip(listed[index], chains[index]["flops"]))
                          if left != right), min(count, len(chains[index]["flops"])))
            failures.append(f"chain {index} departs from {path} at flop {first} "
                            f"({count} listed, {len(chains[index]['flops'])} traced)")
    print(f"scan-shift: chains {indexes[0]} to {indexes[-1]} compared with {path}")


def tile_chains(design):
    chains = []
    for index in range(TILE_CHAINS):
        chain = scan_chains.trace(design, f"scan_in[{index}]")
        if not chain["error"] and chain["end"] != f"scan_out[{index}]":
            chain["error"] = f"it ends at {chain['end']}, not scan_out[{index}]"
        chains.append(chain)
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tile-stitch")
    parser.add_argument("--top-stitch")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref"))
    parser.add_argument("--bench", default="tb/scan/scan_shift_tb.sv")
    parser.add_argument("--tile-module", default="geneva_tile")
    parser.add_argument("--top-module", default="geneva_top")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    failures = []
    try:
        cells = netlist.read_liberty(arguments.liberty)
        tile_modules = netlist.read_verilog([arguments.tile_netlist])
        if arguments.tile_module not in tile_modules:
            raise netlist.NetlistError(f"{arguments.tile_netlist} defines no {arguments.tile_module}")
        tile = scan_chains.Design(tile_modules[arguments.tile_module], cells)
        chains = tile_chains(tile)
        compare(chains, arguments.tile_stitch, list(range(TILE_CHAINS)), failures)
        if arguments.level == "top":
            block_chains = {}
            for index, chain in enumerate(chains):
                domain = next(iter(chain["domains"])) if len(chain["domains"]) == 1 else "?"
                for copy in range(4):
                    block_chains[f"u_tile{copy}/scan_in[{index}]"] = (
                        f"u_tile{copy}/scan_out[{index}]", chain["length"], chain["inverted"], domain)
            if not arguments.top_netlist:
                raise netlist.NetlistError("no top netlist given")
            top_modules = netlist.read_verilog([arguments.top_netlist])
            if arguments.top_module not in top_modules:
                raise netlist.NetlistError(f"{arguments.top_netlist} defines no {arguments.top_module}")
            top = scan_chains.Design(top_modules[arguments.top_module], cells, modules=tile_modules)
            chains = []
            for index in range(TOP_CHAINS):
                chain = scan_chains.trace(top, f"scan_in[{index}]", block_chains)
                if not chain["error"] and chain["end"] != f"scan_out[{index}]":
                    chain["error"] = f"it ends at {chain['end']}, not scan_out[{index}]"
                chains.append(chain)
            compare(chains, arguments.top_stitch, list(range(16, TOP_CHAINS)), failures)
    except (netlist.NetlistError, OSError, ValueError) as error:
        print(f"scan-shift: FAIL, {error}")
        return 1

    for index, chain in enumerate(chains):
        domains = ",".join(sorted(chain["domains"])) or "-"
        hops = " through " + ", ".join(chain["hops"]) if chain["hops"] else ""
        print(f"scan-shift: chain {index}: {chain['length']} flops on {domains}{hops}")
        if chain["error"]:
            failures.append(f"chain {index}: {chain['error']}")
        elif chain["length"] > MAX_LENGTH:
            failures.append(f"chain {index} has {chain['length']} flops, over {MAX_LENGTH}")
    for failure in failures:
        print(f"scan-shift: FAIL, {failure}")
    if failures:
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "scan_chains.svh"), "w") as handle:
        lengths = ", ".join(str(chain["length"]) for chain in chains)
        inverted = ", ".join(str(int(chain["inverted"])) for chain in chains)
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{inverted}}};\n")

    cell_models = os.path.join(arguments.kit, "sg13g2_stdcell", "verilog")
    sram_models = os.path.join(arguments.kit, "sg13g2_sram", "verilog")
    files = [f"+incdir+{arguments.out}",
             f"+define+SCAN_TILE_MODULE={arguments.tile_module}",
             f"+define+SCAN_TOP_MODULE={arguments.top_module}",
             os.path.join(cell_models, "sg13g2_udp.v"),
             os.path.join(cell_models, "sg13g2_stdcell.v"),
             arguments.tile_netlist]
    if arguments.level == "top":
        files[1:1] = ["+define+SCAN_TOP"]
        files += [os.path.join(sram_models, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
                  os.path.join(sram_models, "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
                  arguments.top_netlist]
    files.append(arguments.bench)
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    print(f"scan-shift: {len(chains)} chains traced, bench files in {arguments.out}/files.f")
    return 0


if __name__ == "__main__":
    sys.exit(main())
