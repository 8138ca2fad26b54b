VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN route_retry ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2700 1080 ) ;
COMPONENTS 3 ;
- u1 INVx1_ASAP7_75t_R + PLACED ( 270 270 ) N ;
- u2 INVx1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
- u3 INVx1_ASAP7_75t_R + PLACED ( 1890 270 ) N ;
END COMPONENTS
NETS 2 ;
- n1 ( u1 Y ) ( u2 A )
  + ROUTED M2 ( 400 414 ) ( 1110 * ) ;
- n2 ( u2 Y ) ( u3 A )
  + ROUTED M2 ( 1210 450 ) ( 1920 * ) ;
END NETS
END DESIGN
