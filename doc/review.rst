Review table
============

The review table of the tag-matching engine is kept in one place, the page
*Design review* (design_review.rst), and is included below, so that both page
names lead to the same table. Edit it there.

.. include:: design_review.rst
