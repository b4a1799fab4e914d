SRAM pins run 01: the table SRAMs' write pins on every bench run
================================================================

The specification (Commands to the core) says that a write drives data and
mask only to the SRAM that it writes, and only in the half that it fills,
and that the data and mask pins of every other SRAM, and the other half,
stay low. Release 1.1 built the table pairs so, for power, but nothing
checked it: the release review left it as item P-3, not covered, since the
testbench was locked and a fault there changes only an SRAM's idle pins,
which the mutant check sets aside.

The check
---------

``tests/geneva_sram_pins.sv`` is a checker that is bound into every
``geneva_sram`` instance (eight) for a simulation; it is neither part of the
design nor of the testbench, and ``tb/`` is unchanged. On each clock edge of
its SRAM it requires:

* without a write: write data and mask pins all 0 (an X counts as a miss);
* with a write: a mask of exactly one half, and the data pins outside the
  mask all 0.

At the end of a run each instance prints its cycles, writes and misses.
``make check-sram-pins`` runs all twelve bench runs of the sign-off with the
checker added, and passes only if every run passes as ``make test`` judges
it (an error line fails the run) and every log holds a clean line for all
eight SRAMs, with at least one functional write in all.

Result, on the RTL of commit ``36625d7`` (release 1.1; the RTL has not
changed since)::

   12 of 12 runs passed, 1.9 s in all
   check-sram-pins: PASS, 12 runs, 8 SRAMs each, 416 functional writes

The BIST run writes only through the BIST pins, so the functional pins were
checked to stay low through BIST writes too.

Bad inputs
----------

``make test-sram-pins`` changes the table pair by a sed script under
``tests/cases/sram_pins`` and runs the workload run with the checker. Each
of the three was caught::

   case idle-data: caught: ERROR: tests/geneva_sram_pins.sv:29: SRAM PINS FAIL geneva_tb.dut.g_pair[0].u_table_pair.g_bank[0].u_sram.u_sram_pins: data 00000000xxxxxxxx mask 0000000000000000 without a write
   case other-half: caught: ERROR: tests/geneva_sram_pins.sv:25: SRAM PINS FAIL geneva_tb.dut.g_pair[0].u_table_pair.g_bank[0].u_sram.u_sram_pins: data 49b0c7c049b0c7c0 outside the mask 00000000ffffffff of a write
   case whole-mask: caught: ERROR: tests/geneva_sram_pins.sv:22: SRAM PINS FAIL geneva_tb.dut.g_pair[0].u_table_pair.g_bank[0].u_sram.u_sram_pins: mask ffffffffffffffff of a write is not one half

``idle-data`` drives every SRAM's data pins with the ring's write data, as
release 1.0 did; ``other-half`` drives the half that a write does not fill;
``whole-mask`` masks both halves. In each of the bench's runs of the
unchanged RTL, none of these occurred.

Not checked
-----------

* The checker reads the RTL only. The routed netlists' SRAM pins were not
  simulated with it; the sign-off's equivalence check ties them to the RTL.
* The address and enable pins are not checked, since the read path drives
  the address of an idle SRAM by design.
* Both checks run in CI (``make ci``).
