VERSION 5.8 ;
DESIGN signal_layers ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 2 ;
    - low ( u_a X ) ( u_b A )
      + ROUTED Metal2 ( 1000 1000 ) ( 5000 * ) Via2_YX
      NEW Metal3 ( 5000 1000 ) ( * 8000 ) ;
    - high ( u_c X ) ( u_d A )
      + ROUTED Metal4 ( 1000 9000 ) ( 5000 * ) TopVia1
      NEW TopMetal1 ( 5000 9000 ) ( * 20000 ) ;
END NETS
END DESIGN
