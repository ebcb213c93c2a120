# A gate area on fg_req_valid, which release 1.0.1 gives none
/^  PIN fg_req_valid$/,/^  END fg_req_valid$/s/^    USE SIGNAL ;$/&\n    ANTENNAGATEAREA 0.0500 ;/
