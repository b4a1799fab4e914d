import argparse
import json
import pathlib

NAMES = {"geneva_tile": "geneva16_tile", "geneva_top": "geneva16_top"}


def moved(path, source):
    return source + path if path.startswith(("rtl/", "tb/")) else path


def derive(design, source, names, core_period):
    design["top"] = names.get(design["top"], design["top"])
    if core_period is not None:
        for clock in design["clocks"]:
            if clock["port"] == "clk_core":
                clock["period_ns"] = clock["target_ns"] = core_period
    design["macros"] = [names.get(name, name) for name in design["macros"]]
    design["files"] = [moved(path, source) for path in design["files"]]
    design["bench"]["files"] = [moved(path, source) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], source)
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="folder of the patched copy, ending in /")
    parser.add_argument("--top", required=True, help="design description of the top to write")
    parser.add_argument("--tile", required=True, help="design description of the tile to write")
    parser.add_argument("--tile-module", default=NAMES["geneva_tile"], help="the tile's module in the copy")
    parser.add_argument("--top-module", default=NAMES["geneva_top"], help="the top's module in the copy")
    parser.add_argument("--core-period", type=float, help="functional clk_core period in ns, if not the block's")
    arguments = parser.parse_args()
    names = dict(NAMES, geneva_tile=arguments.tile_module, geneva_top=arguments.top_module)

    for original, target in (("design.json", arguments.top), ("designs/geneva_tile.json", arguments.tile)):
        design = derive(json.load(open(original)), arguments.source, names, arguments.core_period)
        pathlib.Path(target).write_text(json.dumps(design, indent=2) + "\n")

    bench_list = pathlib.Path(arguments.source + "tb/geneva_tb.f")
    lines = [moved(line, arguments.source) for line in bench_list.read_text().splitlines()]
    bench_list.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
