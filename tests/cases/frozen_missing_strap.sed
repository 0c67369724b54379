/^    - VPWR (/,/;$/{/^      NEW met5 [0-9]* + SHAPE STRIPE ( 0 592350 ) ( 3969980 592350 )$/d;}
