VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 100000 ) ;
COMPONENTS 1 ;
    - u_sram fakeram7_128x64 + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
