# Clock routes of the earlier release
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_routes ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
NETS 5 ;
    - clk ( PIN clk ) ( west_buffer A ) ( east_buffer A ) ( south_buffer A ) + USE CLOCK
      + ROUTED Metal5 ( 20000 40000 ) ( * 30000 )
      NEW Metal4 ( 20000 30000 ) Via4_YX ;
    - clknet_west ( west_buffer X ) ( west_flop CLK ) + USE CLOCK
      + ROUTED Metal4 ( 10000 30000 ) ( * 12000 )
      NEW Metal3 ( 10000 12000 ) ( 8000 * ) ;
    - clknet_east ( east_buffer X ) ( east_flop CLK ) + USE CLOCK
      + ROUTED Metal4 ( 30000 30000 ) ( * 12000 )
      NEW Metal3 ( 30000 12000 ) ( 32000 * ) ;
    - clknet_south ( south_buffer X ) ( south_flop CLK ) + USE CLOCK
      + ROUTED Metal4 ( 20000 30000 ) ( * 4000 )
      NEW Metal3 ( 20000 4000 ) ( 21000 * ) ;
    - west_data ( west_flop Q ) ( east_flop D ) + USE SIGNAL
      + ROUTED Metal2 ( 9000 12000 ) ( * 20000 ) ;
END NETS
END DESIGN
