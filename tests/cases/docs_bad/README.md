# Block with a broken front page

The picture below is missing from this folder.

![Layout](images/missing.png)

The settings stand in `flow/missing.tcl`, and the notes in [notes](notes.rst).
