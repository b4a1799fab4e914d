"""Write the inputs of make prove-mutants: two copies of the scatterer with
their stage 1 to 3 registers on added output ports, one as the RTL has it and
one for each mutant, and one SymbiYosys job for each against the miter in
scatterer_miter.sv.

The mutants are those of the sign-off's mutant check on shadow_loaded that
no bench run settles (tile mutants 100, 106 and 110, at any scatterer). Each
change must apply exactly once, so an edit of the RTL that moves its lines
stops this script rather than proving something else.
"""
import argparse
import os
import sys

OBSERVED = [("phase", 32), ("increment_prepared", 32), ("frequency_active", 32), ("gain_active", 14),
            ("enable_active", 1), ("shadow_frequency", 32), ("shadow_step", 16), ("shadow_gain", 14),
            ("shadow_enable", 1), ("shadow_loaded", 1), ("strobe_s3", 1), ("strobe_s4", 1)]

# the sign-off's wording of each mutant, and the RTL change that makes it
MUTANTS = {
    "110": ("shadow_loaded stuck at 1",
            [(".enable(shadow_loaded | in_reset),", ".enable(1'b1 | in_reset),")]),
    "106": ("shadow_loaded is never reset",
            [("      strobe_s4 <= 1'b0;\n      shadow_loaded <= 1'b0;\n", "      strobe_s4 <= 1'b0;\n"),
             ("      strobe_s4 <= strobe_s3;\n      shadow_loaded <= load_select;\n    end\n  end\n",
              "      strobe_s4 <= strobe_s3;\n    end\n  end\n\n"
              "  always_ff @(posedge clk_advance) begin\n    shadow_loaded <= load_select;\n  end\n")]),
    "100": ("shadow_loaded inverted",
            [(".enable(shadow_loaded | in_reset),", ".enable(~shadow_loaded | in_reset),")]),
}

HEAD = "  output logic [SAMPLE_WIDTH-1:0] tone_q\n);"


def copy(text, module, changes):
    if text.count("module geneva_scatterer\n") != 1 or text.count(HEAD) != 1:
        raise ValueError("the scatterer's module line or its last port has moved")
    text = text.replace("module geneva_scatterer\n", f"module {module}\n")
    ports = "".join(f",\n  output logic [{width - 1}:0] observed_{name}" for name, width in OBSERVED)
    text = text.replace(HEAD, HEAD[:-3] + ports + "\n);")
    end = text.rindex("endmodule")
    text = text[:end] + "".join(f"  assign observed_{name} = {name};\n" for name, _ in OBSERVED) + "\n" + text[end:]
    for old, new in changes:
        if text.count(old) != 1:
            raise ValueError(f"{module}: the line to change is found {text.count(old)} times: {old.strip()}")
        text = text.replace(old, new)
    return text


def job(mode, files, depth):
    names = " ".join(os.path.basename(path) for path in files)
    return "\n".join([
        "[options]", f"mode {mode}", f"depth {depth}", "multiclock on", "",
        "[engines]", "smtbmc yices", "",
        "[script]",
        f"read_slang {names} --top scatterer_miter",
        "prep -top scatterer_miter", "",
        "[files]", *files, ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="the repository's root")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.root)
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(root, "rtl/geneva_scatterer.sv")) as handle:
        text = handle.read()
    try:
        sources = {"original": copy(text, "scatterer_original", [])}
        for number, (_, changes) in MUTANTS.items():
            sources[number] = copy(text, "scatterer_mutant", changes)
    except ValueError as error:
        print(f"prove-mutants: FAIL, {error}")
        return 1
    for name, source in sources.items():
        with open(os.path.join(out, f"scatterer_{name}.sv"), "w") as handle:
            handle.write(f"// written by tests/formal/scatterer_mutants.py from rtl/geneva_scatterer.sv\n{source}")
    common = [os.path.join(root, path) for path in
              ("rtl/geneva_pkg.sv", "rtl/geneva_quarter_wave.sv", "rtl/geneva_clock_gate.sv",
               "tb/cells/sg13g2_slgcp_1.v")]
    miter = os.path.join(root, "tests/formal/scatterer_miter.sv")
    for number in MUTANTS:
        files = common + [os.path.join(out, "scatterer_original.sv"), os.path.join(out, f"scatterer_{number}.sv"), miter]
        with open(os.path.join(out, f"prove_{number}.sby"), "w") as handle:
            handle.write(job("prove", files, 12))
    files = common + [os.path.join(out, "scatterer_original.sv"), os.path.join(out, "scatterer_110.sv"), miter]
    with open(os.path.join(out, "cover.sby"), "w") as handle:
        handle.write(job("cover", files, 40))
    for number, (wording, _) in MUTANTS.items():
        print(f"prove-mutants: mutant {number}, {wording}, in {out}/scatterer_{number}.sv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
