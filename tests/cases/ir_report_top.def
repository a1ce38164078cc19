# Block outline with the tile rows of run u2, for the IR report cases
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vrs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 546048 204660 ) ;
COMPONENTS 10 ;
    - u_tile_0 vrs_tile + FIXED ( 0 1890 ) N ;
    - u_tile_1 vrs_tile + FIXED ( 119232 1890 ) N ;
    - u_tile_2 vrs_tile + FIXED ( 238464 1890 ) N ;
    - u_tile_3 vrs_tile + FIXED ( 357696 1890 ) N ;
    - u_tile_4 vrs_tile + FIXED ( 0 127170 ) FS ;
    - u_tile_5 vrs_tile + FIXED ( 119232 127170 ) FS ;
    - u_tile_6 vrs_tile + FIXED ( 238464 127170 ) FS ;
    - u_tile_7 vrs_tile
      + FIXED ( 357696 127170 ) FS ;
    - u_tile_0_spare BUFx2_ASAP7_75t_R + PLACED ( 240000 100000 ) N ;
    - spine_band BUFx2_ASAP7_75t_R + PLACED ( 240000 99900 ) N ;
END COMPONENTS
END DESIGN
