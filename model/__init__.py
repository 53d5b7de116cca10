# Reference model of Sundog-EBC
