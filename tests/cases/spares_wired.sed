/^NETS /,/^END NETS/s/^\(    - srv_valid ( PIN srv_valid )\)/\1 ( spare_3_nand0 Y )/
