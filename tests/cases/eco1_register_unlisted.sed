/u_apb.rdata_reg\[1\]/d
