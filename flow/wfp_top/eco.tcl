# no ECO has been asked for on the top; one would be a script of its own on the routed database
