#!/usr/bin/env python3
"""Writes the bad input of scripts/nested_pins.py: one fakeram7_128x64 at the
origin and a partition GDS with two supply-via pads of 0.216 x 0.096 um on M4,
one on the SRAM's VDD pin at y 0.384 um and one 0.768 um above the pins' column,
off every pin. The check must pass the first and fail on the second."""
import klayout.db as db

open("bad.def", "w").write("""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 100000 ) ;
COMPONENTS 1 ;
    - u_sram fakeram7_128x64 + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
""")
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("case")
m4 = layout.layer(40, 0)
top.shapes(m4).insert(db.Box(1000, 384, 1216, 480))    # on the VDD pin
top.shapes(m4).insert(db.Box(20000, 384, 20216, 480))  # beyond the pins' 16.672 um end
layout.write("bad.gds")
