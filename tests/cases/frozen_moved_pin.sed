/^    - srv_valid + NET srv_valid /,/;$/s/+ FIXED ( \([0-9]*\) 782340 )/+ FIXED ( \1 783020 )/
