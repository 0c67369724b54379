s/^\(    - u_zone_hi\.u_sram [a-z0-9_]* + FIXED ( [0-9]* [0-9]* )\) W ;$/\1 E ;/
