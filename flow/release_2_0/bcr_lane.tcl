# Release 2.0 partition settings
