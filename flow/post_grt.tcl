# Channels closed again once global routing has placed its repairs
source [file join [file dirname [info script]] channels.tcl]
close_channels
