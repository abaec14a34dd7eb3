# ECOs on the frozen partition go here, each as a script of its own on the routed database with any RTL change as
# a patch. None has been asked for.
