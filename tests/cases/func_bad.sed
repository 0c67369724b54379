/^# SERVO/,/^$/d
$a set_false_path -from [get_ports srv_strobe]
