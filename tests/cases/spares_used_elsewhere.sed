/^NETS /,/^END NETS/s/^\(    - metal_offer_aged ( spare_9_inv0 Y )\) ( spare_9_nand0 B )/\1 ( spare_9_nand1 B )/
