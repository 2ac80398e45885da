# =====================================================================
# row_wide_channel.def
# Partition row with one 12 um channel, between 4 and 5
# =====================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN svendborg_wdb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 550000 480000 ) ;

COMPONENTS 8 ;
  - g_subchannel[0].u_subchannel wdb_subchannel + PLACED ( 8640 0 ) N ;
  - g_subchannel[1].u_subchannel wdb_subchannel + PLACED ( 76464 0 ) N ;
  - g_subchannel[2].u_subchannel wdb_subchannel + PLACED ( 144288 0 ) N ;
  - g_subchannel[3].u_subchannel wdb_subchannel + PLACED ( 212112 0 ) N ;
  - g_subchannel[4].u_subchannel wdb_subchannel + PLACED ( 279936 0 ) N ;
  - g_subchannel[5].u_subchannel wdb_subchannel + PLACED ( 351120 0 ) N ;
  - g_subchannel[6].u_subchannel wdb_subchannel + PLACED ( 418944 0 ) N ;
  - g_subchannel[7].u_subchannel wdb_subchannel + PLACED ( 486768 0 ) N ;
END COMPONENTS

END DESIGN
