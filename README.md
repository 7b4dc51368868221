# Tineola receive deskew and deframing

Receive-side deskew and deframing image for a four-subcarrier coherent optical
ground-terminal receiver, in SystemVerilog, for the LFE5U-85F in CABGA554.

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`.

## Status

Interfaces and data formats are defined. The design is not built yet.
