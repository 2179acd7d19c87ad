# Written by make_def.py in this folder.
VERSION 5.8 ;
MACRO rrd_redirector
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 108.864 BY 54 ;
END rrd_redirector

MACRO rrd_ordering
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 177.552 BY 90.72 ;
END rrd_ordering

END LIBRARY
