# Tineola bit-exact model
