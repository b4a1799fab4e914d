#!/usr/bin/env python3
import math

ENTRIES = 64
FULL_SCALE = 8191

# one entry past the table, so that the last slope reaches the peak
sine = [math.floor(FULL_SCALE * math.sin(math.pi * i / (2 * ENTRIES)) + 0.5) for i in range(ENTRIES + 1)]
slope = [sine[i + 1] - sine[i] for i in range(ENTRIES)]

lines = [
    "module geneva_quarter_wave (",
    "  input  logic [5:0]  index,",
    "  output logic [12:0] value,",
    "  output logic [7:0]  slope",
    ");",
    "",
    "  // written by rtl/gen/quarter_wave_tables.py, not to be edited by hand",
    "",
    "  // sine at index * pi / 128, full scale 8191, 13 bits unsigned",
    "  always_comb begin",
    "    case (index)",
]
lines += [f"      6'd{i}: value = 13'd{sine[i]};" for i in range(ENTRIES)]
lines += [
    "    endcase",
    "  end",
    "",
    "  // rise to the next sine entry (8191 after index 63), 8 bits unsigned",
    "  always_comb begin",
    "    case (index)",
]
lines += [f"      6'd{i}: slope = 8'd{slope[i]};" for i in range(ENTRIES)]
lines += [
    "    endcase",
    "  end",
    "",
    "endmodule",
]
print("\n".join(lines))
