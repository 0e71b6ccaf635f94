# the read clock of one SRAM is cut at its pin, so its read address has no clock
set_disable_timing [get_pins -of_objects [lindex $srams 0] -filter "lib_pin_name == rclk"]
