Slice stand-in 1
================

Before the slice RTL was in place, the flow was brought up on a stand-in of about 8,700 cells with the slice's port
list and four ``fakeram_256x128`` instances, given by ``make place-slice SLICE_RTL=...`` from a file under
``build/flow/``. Its logic has no meaning, so its timing is not recorded.

Three things failed on the way and were fixed in the committed flow:

- The macro placer ran after the way SRAMs had been placed by script and stopped with ``MPL-0006`` (a macro that
  does not fit in the core), because its default halo of 10 um does not fit an SRAM that spans the core's height.
  The script now marks the SRAMs FIRM, which makes the placer skip (``MPL-0017 No unfixed macros``), and the halo
  is 1.08 um across and none along the height.
- With a row halo of 0.54 um above and below the SRAMs the bottom row was cut in every region. The vertical row
  halo is now 0, since the SRAMs span the core.
- Yosys's own Verilog reader stopped on the package import in the RTL's module headers, so the flow reads it with
  slang.

Images of the floorplan could not be written (``GUI-0078 Failed to write image``, offscreen, in every format), so
the floorplan is checked by the coordinates that the check step prints.
