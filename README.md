# Sheema-RST

Sheema-RST is the range-based segment translator of one 400G port of a memory-fabric SmartNIC. It
translates a 48-bit fabric address into a remote node and a remote address by searching a table of up to
3,072 ranges, held as a pipelined B+-tree in 19 SRAM macros, at one lookup per cycle at 1.1 GHz. The
block is built on ASAP7 with the metal stack cut to M7.

## Building and testing

The project needs these tools on the path:

| tool | used for |
|---|---|
| GNU make | every target |
| Yosys, with its built-in `read_slang` | synthesis |
| OpenROAD, with its Python and OpenDB | floorplan, power grid, scan, placement and routing |
| Verilator | the testbench |
| Icarus Verilog | the four-state reset simulation |
| KLayout, with its Python module | the GDS layer check |
| Python 3.11 and pytest | the reference model, its tests and the bench vectors |
| Rumur | the Murphi models |
| `signoff` | the sign-off checks, configured in `signoff/` |

The ASAP7 kit is read from the platform of the OpenROAD flow scripts (`$FLOW_HOME/platforms/asap7`),
and the seven-metal technology is built from it under `build/`.

`make ci` runs the checks that every change must pass: the `signoff` groups `lock`, `design` and `bench`,
the flow through global placement with the early sign-off check on the placed design, and the check of
the placed design against the floorplan and scan targets. `make model` runs the Murphi models, which
stay outside CI. The specification, the interface specification and the design review are in `doc/`.
