#!/usr/bin/env python3
import math

ENTRIES = 64
FULL_SCALE = 8191

# one entry past the table, so that the last slope reaches the peak
sine = [math.floor(FULL_SCALE * math.sin(math.pi * i / (2 * ENTRIES)) + 0.5) for i in range(ENTRIES + 1)]
slope = [sine[i + 1] - sine[i] for i in range(ENTRIES)]


def table(label, name, width, values):
    return [
        f"  // {label}",
        "  always_comb begin",
        "    case (index)",
        *[f"      6'd{i}: {name} = {width}'d{values[i]};" for i in range(ENTRIES)],
        "    endcase",
        "  end",
        "",
    ]


lines = [
    "module geneva_quarter_wave (",
    "  input  logic [5:0]  index,",
    "  output logic [12:0] value,",
    "  output logic [7:0]  slope",
    ");",
    "",
    "  // written by rtl/gen/quarter_wave_tables.py, not to be edited by hand",
    "",
    *table("sine at index * pi / 128, full scale 8191, 13 bits unsigned", "value", 13, sine),
    *table("rise to the next sine entry (8191 after index 63), 8 bits unsigned", "slope", 8, slope),
    "endmodule",
]
print("\n".join(lines))
