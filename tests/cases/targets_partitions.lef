VERSION 5.8 ;
MACRO rsp_bank
  CLASS BLOCK ;
  SIZE 74.898 BY 65.88 ;
END rsp_bank
MACRO rsp_cseq
  CLASS BLOCK ;
  SIZE 93.96 BY 79.38 ;
END rsp_cseq
END LIBRARY
