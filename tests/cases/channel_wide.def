VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tlu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 100000 ) ;
COMPONENTS 2 ;
- u_upper fakeregfile_128x64 + FIXED ( 3000 50000 ) N ;
- u_lower fakeregfile_128x64 + FIXED ( 3000 4400 ) N ;
END COMPONENTS
END DESIGN
