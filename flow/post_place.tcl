# Supply pins of the cells added by repair
global_connect
