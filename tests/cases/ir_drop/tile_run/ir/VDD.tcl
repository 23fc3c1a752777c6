set ::so::volts "1.8"
