# The clock tree stage is not built yet.
