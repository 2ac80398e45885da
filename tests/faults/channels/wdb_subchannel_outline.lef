# =====================================================================
# wdb_subchannel_outline.lef
# Partition outline alone, for the channel fault
# =====================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO wdb_subchannel
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 59.184 BY 200.88 ;
END wdb_subchannel

END LIBRARY
