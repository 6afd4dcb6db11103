VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO mmp_shard
  CLASS BLOCK ;
  SIZE 174.96 BY 174.96 ;
  PIN fill_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 68.784 0.300 68.808 ;
    END
  END fill_ready
  PIN fill_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 69.936 0.300 69.960 ;
    END
  END fill_data[5]
  PIN verdict_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 94.320 0.300 94.344 ;
    END
  END verdict_data[3]
  PIN purge_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 96.816 0.300 96.840 ;
    END
  END purge_valid
END mmp_shard
END LIBRARY
