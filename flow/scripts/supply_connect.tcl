# SUPPLY CONNECTIONS
# Buffers added by repair and placement join no supply net until the global
# connection rules, kept in the database since the power grid, run again.
global_connect
