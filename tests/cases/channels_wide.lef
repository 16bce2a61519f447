VERSION 5.8 ;
MACRO cfe_log
  CLASS BLOCK ;
  SIZE 615.44 BY 190.08 ;
END cfe_log
MACRO cfe_reader
  CLASS BLOCK ;
  SIZE 205.2 BY 95.04 ;
END cfe_reader
END LIBRARY
