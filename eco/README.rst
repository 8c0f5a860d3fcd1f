Metal-only ECOs of release 1.2
==============================

``base_sp.sha256`` holds the digests of the final DEF and GDS of both SP
levels as released. The ECO stage (``make VARIANT=sp metal-eco-part``,
``metal-eco-top``) stops unless the base that it reads matches them.

``proof_part_sp.txt`` and ``proof_top_sp.txt`` are the change lists of the
stage's proof: a spare ``sg13g2_buf_4`` put on a long net of each level, a
change that keeps the function. The specification's *Metal-only ECO*
section gives the format.
