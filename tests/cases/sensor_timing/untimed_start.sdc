# Read after the top's functional constraints: the sensor's start input cut from every path

set_false_path -to [get_pins u_sensor/start]
