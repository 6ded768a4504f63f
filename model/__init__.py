# Dateline-EC reference model
