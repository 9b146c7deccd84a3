VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frx_lane ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
