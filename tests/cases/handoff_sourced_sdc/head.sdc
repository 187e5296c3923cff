# Port budget helper, which only the project's own machine has
source at_mean_arrival.tcl
