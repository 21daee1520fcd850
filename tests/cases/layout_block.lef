# ----------------------------------------------------------------------
# layout_block.lef
# Outline of the partition for the layout checks
# ----------------------------------------------------------------------

VERSION 5.8 ;
MACRO chan_sched
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 79.056 BY 164.7 ;
END chan_sched
END LIBRARY
