# Leaves the data input of refresh pointer bit 0 undriven
/refresh_pointer\[0\]\$_DFFE_PP_  (/,/;/s/\.D([^)]*)/.D(xreset_pointer_floating)/
