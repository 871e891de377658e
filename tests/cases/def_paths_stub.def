NETS 3 ;
    - net17063 ( u_apb_bridge.bus_wdata\[4\]_reg SE )
      + ROUTED M1 ( 25713 5283 ) VIA12
      NEW M2 ( 26181 3465 ) VIA23 ( * 2115 ) ( * 1665 ) VIA23 ( 26790 * ) ( 26793 * 0 )
      NEW M2 ( 29673 3555 ) VIA23 ( * 3825 ) VIA23 ;
    - net10560 ( place1 Y )
      + ROUTED M3 ( 204525 28395 ) ( * 28503 ) VIA23 ( 204630 * )
     ( 204633 * 0 ) ( * 28600 ) ;
    - net9 ( place9 Y )
      + ROUTED M2 ( 1000 2000 ) RECT ( -9 -9 9 9 ) ( 1600 * ) ( 1603 * 0 ) RECT ( 0 -9 6 9 ) VIA23 ;
END NETS
