# the AHB ready register of the top loads an unknown value
/u_ahb_slave\.hreadyout\$/,/;/s/\.D([^)]*)/.D(1'bx)/
