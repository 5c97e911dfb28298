# Outline of the traversal slice alone, for the floorplan check's own cases
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rtu_slice
  CLASS BLOCK ;
  SIZE 153.954 BY 118.26 ;
END rtu_slice

END LIBRARY
