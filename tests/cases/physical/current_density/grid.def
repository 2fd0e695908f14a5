VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN supply_grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;

VIAS 1 ;
  - strap_via
    + RECT Metal5 ( -2500 -1000 ) ( 2500 1000 )
    + RECT TopVia1 ( -630 -630 ) ( -210 -210 )
    + RECT TopVia1 ( 210 -630 ) ( 630 -210 )
    + RECT TopVia1 ( -630 210 ) ( -210 630 )
    + RECT TopVia1 ( 210 210 ) ( 630 630 )
    + RECT TopMetal1 ( -2500 -2500 ) ( 2500 2500 ) ;
END VIAS

SPECIALNETS 1 ;
  - VDD + USE POWER
    + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
    NEW TopMetal1 5000 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
    NEW Metal5 0 + SHAPE STRIPE ( 50000 50000 ) strap_via ;
END SPECIALNETS

END DESIGN
