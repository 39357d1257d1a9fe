source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
