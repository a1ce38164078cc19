# Tile outline for the IR report cases
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO vrs_tile
  CLASS BLOCK ;
  SIZE 113.184 BY 75.6 ;
END vrs_tile
END LIBRARY
