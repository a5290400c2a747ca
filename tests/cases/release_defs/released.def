VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN release_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - driver sg13g2_buf_1 + PLACED ( 2000 3780 ) N ;
    - load sg13g2_inv_1 + PLACED ( 9000 3780 ) N ;
END COMPONENTS
NETS 1 ;
    - data ( driver X ) ( load A )
      + ROUTED Metal2 ( 2600 4200 ) ( 9300 * ) ;
END NETS
END DESIGN
