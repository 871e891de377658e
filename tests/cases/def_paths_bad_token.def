NETS 1 ;
    - net1 ( place1 Y )
      + ROUTED M2 ( 1000 2000 ) MASK 2 ( 3000 * ) ;
END NETS
